# ============================================================================
# eco1.mk : ECO 1, TIMEOUT and GRACE held to their range, on release 1.2
# ============================================================================
# Included by the top Makefile. The frozen design's sources stay as they
# are; eco1_src patches a copy (eco/eco1/*.patch), and every later stage
# works on that copy and on release 1.2's final database (build/flow).

ECO1_BUILD   ?= build/eco1
ECO1_SRC      = $(ECO1_BUILD)/src
ECO1_FLOW     = $(CURDIR)/$(ECO1_BUILD)/flow
ECO1_RESULTS  = $(ECO1_FLOW)/results/asap7/sussexite_agg/base
ECO1_NETLIST  = $(ECO1_RESULTS)/1_2_yosys.v
ECO1_PATCHES  = $(sort $(wildcard eco/eco1/*.patch))
ECO1_INPUTS   = design.json $(RTL_FILES) tb/sussexite_agg_tb.sv model/sussexite_agg_model.py \
                model/test_sussexite_agg_model.py doc/interface.rst
# Read when a recipe runs, once eco1_src has written the copy
ECO1_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_SRC)/design.json"))["files"]))')

.PHONY: eco1_src eco1_synth

# The patched copy
eco1_src:
	$(RUN_STAGE) $(ECO1_BUILD)/src.hash $(ECO1_SRC)/design.json $(ECO1_INPUTS) $(ECO1_PATCHES) \
	  eco/eco1_src.sh -- eco/eco1_src.sh $(ECO1_SRC)

# Synthesis of the patched RTL, with the frozen design's settings
eco1_synth: eco1_src
	@mkdir -p $(ECO1_FLOW)
	$(RUN_STAGE) $(ECO1_FLOW)/synth.hash $(ECO1_NETLIST) $(ECO1_BUILD)/src.hash flow/config.mk -- \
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
ECO1_THREADS ?= 8

.PHONY: eco1_cones eco1_edit

eco1_cones: eco1_synth synth
	$(RUN_STAGE) $(ECO1_FLOW)/cones.hash $(ECO1_FLOW)/eco1_cones.txt \
	  $(ECO1_FLOW)/synth.hash $(FLOW_BUILD)/synth.hash eco/netlist_cones.py -- \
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
	  $(ECO1_FLOW)/cones.hash $(FLOW_BUILD)/final.hash flow/setup.tcl flow/report.tcl flow/eco_common.tcl \
	  flow/clock_balance.tcl eco/flow/eco1_edit.tcl eco/eco_steps.sh $(SDC_FILES) -- \
	  env FLOW_BUILD=$(ECO1_FLOW) FLOW_THREADS=$(ECO1_THREADS) FLOW_ECO1_START=$(ECO1_START) \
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
	  eco/flow/eco1_route.tcl eco/eco_steps.sh $(SDC_FILES) -- \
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

.PHONY: eco1_signoff eco1_own_checks eco1_function eco1_bench eco1_clamp_mutants

eco1_signoff: eco1
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco1; status=$$?; \
	$(MAKE) -k eco1_own_checks eco1_clamp_mutants || status=1; \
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
