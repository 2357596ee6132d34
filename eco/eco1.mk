# ============================================================================
# eco1.mk : ECO 1, TIMEOUT and GRACE held to their range, on release 1.2
# ============================================================================
# The sources now hold the ECO's patches, so this file and the scripts and
# patches under eco/ run at commit be0bc51, whose Makefile includes it.
# There eco1_src patches a copy (eco/eco1/*.patch), and every later stage
# works on that copy and on release 1.2's final database (build/flow).

ECO1_BUILD   ?= build/eco1
ECO1_SRC      = $(ECO1_BUILD)/src
ECO1_FLOW     = $(CURDIR)/$(ECO1_BUILD)/flow
ECO1_RESULTS  = $(ECO1_FLOW)/results/asap7/sussexite_agg/base
ECO1_NETLIST  = $(ECO1_RESULTS)/1_2_yosys.v
ECO1_PATCHES  = $(sort $(wildcard eco/eco1/*.patch))
ECO1_INPUTS   = design.json $(wildcard rtl/*.sv tb/*.sv model/*.py doc/*.rst)
# Read when a recipe runs, once eco1_src has written the copy
ECO1_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

.PHONY: eco1_src eco1_synth

# The patched copy
eco1_src:
	$(RUN_STAGE) $(ECO1_BUILD)/src.hash $(ECO1_SRC)/design.json $(ECO1_INPUTS) $(ECO1_PATCHES) \
	  eco/eco1_src.sh -- eco/eco1_src.sh $(ECO1_SRC)

# Synthesis of the patched RTL, with the frozen design's settings. Each
# later stage follows the content of what the one before wrote, so a patch
# to the documents or the bench rebuilds no layout.
eco1_synth: eco1_src
	@mkdir -p $(ECO1_FLOW)
	$(RUN_STAGE) $(ECO1_FLOW)/synth.hash $(ECO1_NETLIST) $(ECO1_RTL) flow/config.mk -- \
	  bash -c 'rm -f $(ECO1_RESULTS)/1_1_yosys_canonicalize.rtlil $(ECO1_NETLIST) && \
	    $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	      WORK_HOME=$(ECO1_FLOW) NUM_CORES=$(FLOW_THREADS) \
	      VERILOG_FILES="$(addprefix $(CURDIR)/,$(ECO1_RTL))" \
	      DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(ECO1_NETLIST) > $(ECO1_FLOW)/synth.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW)/synth.log; exit 1; }'

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
# The registers whose next state changed, found by simulating both
# synthesized netlists, and their new fan-in cones. Any change outside the
# core's TIMEOUT and GRACE copies stops the ECO.
ECO1_START   ?= $(FLOW_BUILD)
ECO1_EXPECT   = ^u_config_core\.(grace|timeout)\[
ECO1_LIBERTY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*
# The edit's incremental global route and the held route depend on the
# thread count, so each has its own, as the runs of record used them.
ECO1_EDIT_THREADS ?= 8
ECO1_THREADS      ?= 14
ECO1_ROUNDS_THREADS ?= 6

.PHONY: eco1_cones eco1_edit

eco1_cones: eco1_synth synth
	$(RUN_STAGE) $(ECO1_FLOW)/cones.hash $(ECO1_FLOW)/eco1_cones.txt \
	  $(NETLIST) $(ECO1_NETLIST) eco/netlist_cones.py -- \
	  bash -c 'python3 eco/netlist_cones.py $(NETLIST) $(ECO1_NETLIST) --liberty "$(ECO1_LIBERTY)" \
	    --expect "$(ECO1_EXPECT)" --out $(ECO1_FLOW)/eco1_cones.txt > $(ECO1_FLOW)/eco1_cones.log 2>&1 \
	    || { tail -20 $(ECO1_FLOW)/eco1_cones.log; exit 1; }'

# ----------------------------------------------------------------------------
# Database edit
# ----------------------------------------------------------------------------
# The cones go into release 1.2's final database beside their registers,
# with every other cell locked; the old cones are swept.
eco1_edit: eco1_cones final
	$(RUN_STAGE) $(ECO1_FLOW)/edit.hash $(ECO1_FLOW)/5_3_eco_eco1_edit.odb \
	  $(ECO1_FLOW)/eco1_cones.txt $(FLOW_BUILD)/final.hash flow/setup.tcl flow/report.tcl flow/eco_common.tcl \
	  flow/clock_balance.tcl eco/flow/eco1_edit.tcl eco/eco_steps.sh $(SDC_FILES) -- \
	  env FLOW_BUILD=$(ECO1_FLOW) FLOW_THREADS=$(ECO1_EDIT_THREADS) FLOW_ECO1_START=$(ECO1_START) \
	  eco/eco_steps.sh eco/flow/eco1_edit.tcl

# ----------------------------------------------------------------------------
# Held route, final database and views
# ----------------------------------------------------------------------------
# The changed nets are routed with every other wire held, as in the patch
# stage. The route writes 5_4_patch in the ECO's build folder, so that the
# block's own final and view scripts serve the ECO unchanged.
.PHONY: eco1_route eco1_final eco1_views eco1

eco1_route: eco1_edit
	$(RUN_STAGE) $(ECO1_FLOW)/route.hash $(ECO1_FLOW)/5_4_patch.odb \
	  $(ECO1_FLOW)/edit.hash flow/setup.tcl flow/report.tcl flow/eco_common.tcl flow/clock_balance.tcl \
	  flow/extract.tcl flow/held_route.tcl flow/held_route_scratch.tcl flow/held_route_check.tcl \
	  eco/flow/eco1_route.tcl eco/flow/held_route_check_tiles.tcl eco/eco_steps.sh $(SDC_FILES) -- \
	  env FLOW_BUILD=$(ECO1_FLOW) FLOW_THREADS=$(ECO1_THREADS) eco/eco_steps.sh eco/flow/eco1_route.tcl

eco1_final: eco1_route
	$(RUN_STAGE) $(ECO1_FLOW)/final.hash $(ECO1_FLOW)/6_final.gds \
	  $(ECO1_FLOW)/route.hash flow/setup.tcl flow/final.tcl -- \
	  env FLOW_BUILD=$(ECO1_FLOW) FLOW_THREADS=$(FLOW_THREADS) scripts/flow_steps.sh final

eco1_views: eco1_final
	$(RUN_STAGE) $(ECO1_FLOW)/views.hash $(ECO1_FLOW)/6_final_fast.lib \
	  $(ECO1_FLOW)/final.hash flow/views.tcl constraints/common.sdc constraints/func.sdc -- \
	  bash -c 'for corner in slow fast; do \
	    for step in slews model; do \
	      FLOW_BUILD=$(ECO1_FLOW) FLOW_VIEW_CORNER=$$corner FLOW_VIEW_STEP=$$step openroad -exit -no_init flow/views.tcl \
	        > $(ECO1_FLOW)/views_$${corner}_$$step.log 2>&1 || { tail -20 $(ECO1_FLOW)/views_$${corner}_$$step.log; exit 1; }; \
	    done; \
	  done'

eco1: eco1_views

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO
# ----------------------------------------------------------------------------
# The block's own checks run on the ECO's final database and netlist. The
# utilization at the floorplan and the supply wiring's start are the
# block's, and the release interval is read from the ECO's own sign-off
# run of the workload.
ECO1_CONFIG  = signoff/sussexite_agg_eco1.toml
ECO1_CHECKS  = $(CURDIR)/$(ECO1_BUILD)/own_checks

.PHONY: eco1_signoff eco1_own_checks eco1_function eco1_bench eco1_clamp_mutants eco1_route_rounds_bad_case \
        eco1_model_reference eco1_frozen_rtl_bench eco1_cones_bad_case eco1_check_views

eco1_signoff: eco1
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco1; status=$$?; \
	$(MAKE) -k eco1_own_checks eco1_check_views eco1_clamp_mutants eco1_frozen_rtl_bench eco1_cones_bad_case || status=1; \
	exit $$status

eco1_own_checks:
	$(MAKE) own_checks FLOW_BUILD=$(ECO1_FLOW) CHECKS_BUILD=$(ECO1_CHECKS) \
	  FLOORPLAN_ODB=$(FLOW_BUILD)/2_1_floorplan.odb SUPPLY_START=$(FLOW_BUILD)/2_floorplan.odb \
	  RELEASE_INTERVAL_ARGS="--log $(CURDIR)/$(SIGNOFF_OUT)/eco1/bench/run.test=workload.log"

# Design, bench, coverage and mutants of the patched copy
eco1_bench: eco1_src
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco1_bench

eco1_function: eco1_src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco1_function

# The sign-off draw holds no mutant of the clamp, so hand mutants of it
# must each fail the config_range run.
eco1_clamp_mutants:
	eco/eco1_clamp_mutants.sh $(ECO1_BUILD)/clamp_mutants

# ----------------------------------------------------------------------------
# Bad case of the held route's round limit
# ----------------------------------------------------------------------------
# The ECO's routed database with one new net unrouted is routed again with
# a router check that finds the same fault after every route, and the
# route must stop after its sixth round.
ECO1_ROUNDS_CASE = $(CURDIR)/$(ECO1_BUILD)/route_rounds_case

eco1_route_rounds_bad_case: eco1_route
	@rm -rf $(ECO1_ROUNDS_CASE) && mkdir -p $(ECO1_ROUNDS_CASE)
	CASE_DB=$(ECO1_FLOW)/5_4_patch.odb CASE_DIR=$(ECO1_ROUNDS_CASE) \
	  openroad -exit -no_init eco/flow/eco1_rounds_case.tcl > $(ECO1_ROUNDS_CASE)/case.log 2>&1
	! env FLOW_BUILD=$(ECO1_ROUNDS_CASE) FLOW_THREADS=$(ECO1_ROUNDS_THREADS) \
	  FLOW_ROUTE_CHECK=$(CURDIR)/tests/cases/held_route_check_fault.tcl \
	  eco/eco_steps.sh eco/flow/eco1_route.tcl > $(ECO1_ROUNDS_CASE)/run.log 2>&1
	grep -q 'eco1 route: faults left after round 6' $(ECO1_ROUNDS_CASE)/eco1_route.log
	test $$(grep -c 'eco1 route: round [2-6] routes' $(ECO1_ROUNDS_CASE)/eco1_route.log) -eq 5

# Reference model tests of the patched copy
eco1_model_reference: eco1_src
	python3 -B $(ECO1_SRC)/model/test_sussexite_agg_model.py

# ----------------------------------------------------------------------------
# Patched bench on the frozen RTL
# ----------------------------------------------------------------------------
# The ECO's failing case: on release 1.2's RTL the config_range run must
# fail and every other run pass.
ECO1_FROZEN_RTL = $(ECO1_BUILD)/frozen_rtl

eco1_frozen_rtl_bench: eco1_src
	@mkdir -p $(ECO1_FROZEN_RTL)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [name.replace(sys.argv[3] + "/", "") for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' \
	  $(ECO1_SRC)/design.json $(ECO1_FROZEN_RTL)/design.json $(ECO1_SRC)
	! signoff run $(ECO1_CONFIG) -D design=$(ECO1_FROZEN_RTL)/design.json --only design,bench \
	  --out $(SIGNOFF_OUT)/eco1_frozen_rtl > $(ECO1_FROZEN_RTL)/signoff.log 2>&1
	grep -q '^FAIL  bench .* 15 of 16 items passed' $(ECO1_FROZEN_RTL)/signoff.log
	grep -q 'fail run/test=config_range: BENCH FAIL' $(ECO1_FROZEN_RTL)/signoff.log
	@echo "eco1: config_range fails on the frozen RTL, every other run passes"

# ----------------------------------------------------------------------------
# Bad case of the cone search
# ----------------------------------------------------------------------------
# With only GRACE expected, the TIMEOUT registers are changes outside the
# ECO, and the search must stop on them without a cone file.
ECO1_CONES_CASE = $(ECO1_BUILD)/cones_case

eco1_cones_bad_case: eco1_synth synth
	@rm -rf $(ECO1_CONES_CASE) && mkdir -p $(ECO1_CONES_CASE)
	! python3 eco/netlist_cones.py $(NETLIST) $(ECO1_NETLIST) --liberty "$(ECO1_LIBERTY)" \
	  --expect '^u_config_core\.grace\[' --out $(ECO1_CONES_CASE)/cones.txt > $(ECO1_CONES_CASE)/run.log 2>&1
	grep -q '^unexpected change u_config_core.timeout\[0\]/D$$' $(ECO1_CONES_CASE)/run.log
	grep -q '^unexpected change u_config_core.timeout\[15\]$$' $(ECO1_CONES_CASE)/run.log
	grep -q 'netlist_cones: 16 changes outside' $(ECO1_CONES_CASE)/run.log
	test ! -e $(ECO1_CONES_CASE)/cones.txt
	@echo "eco1: the cone search stops on changes outside the ECO"

# View checks of the ECO's views, as the block's are checked
eco1_check_views: eco1_views
	$(MAKE) check_views FLOW_BUILD=$(ECO1_FLOW) VIEWS_BUILD=$(CURDIR)/build/views_check/eco1 \
	  VIEWS_REPORT=$(ECO1_FLOW)/5_4_eco1.txt
