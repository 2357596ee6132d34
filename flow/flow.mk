# ============================================================================
# flow.mk : synthesis and place and route targets
# ============================================================================
# Included by the top Makefile. Each stage reruns only when the content of
# one of its inputs, or of the stage before it, has changed.

FLOW_BUILD    ?= $(CURDIR)/build/flow
FLOW_THREADS  ?= 8
# The router's and repair's results depend on the thread count, so each
# stage has its own, as the runs of record used them.
GLOBAL_ROUTE_THREADS ?= 7
ROUTE_THREADS        ?= 14
ORFS_RESULTS   = $(FLOW_BUILD)/results/asap7/sussexite_agg/base
NETLIST        = $(ORFS_RESULTS)/1_2_yosys.v
RTL_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES      = constraints/common.sdc constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
RUN_STAGE      = scripts/run_stage.sh
flow_steps_at  = env FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(1) NETLIST=$(NETLIST) scripts/flow_steps.sh
FLOW_STEPS     = $(call flow_steps_at,$(FLOW_THREADS))

.PHONY: synth floorplan place cts global_route route eco patch patch_route_rounds_bad_case final views check_floorplan check_floorplan_bad_case

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# DONT_USE_CELLS goes on make's command line, because the platform's
# configuration overwrites it. The stock flow judges by file dates, so its
# products are removed first.
synth:
	@mkdir -p $(FLOW_BUILD)
	$(RUN_STAGE) $(FLOW_BUILD)/synth.hash $(NETLIST) design.json $(RTL_FILES) flow/config.mk -- \
	  bash -c 'rm -f $(ORFS_RESULTS)/1_1_yosys_canonicalize.rtlil $(NETLIST) && \
	    $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	      WORK_HOME=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
	      DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(NETLIST) > $(FLOW_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }'

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------
floorplan: synth
	$(RUN_STAGE) $(FLOW_BUILD)/floorplan.hash $(FLOW_BUILD)/2_floorplan.odb \
	  $(FLOW_BUILD)/synth.hash flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl \
	  scripts/power_sources.py $(SDC_FILES) -- \
	  $(FLOW_STEPS) floorplan scan_swap pdn

# ----------------------------------------------------------------------------
# Placement, scan stitching and repair
# ----------------------------------------------------------------------------
place: floorplan
	$(RUN_STAGE) $(FLOW_BUILD)/place.hash $(FLOW_BUILD)/3_place.odb \
	  $(FLOW_BUILD)/floorplan.hash flow/setup.tcl flow/report.tcl flow/place.tcl \
	  flow/scan_stitch.tcl flow/place_repair.tcl $(SDC_FILES) -- \
	  $(FLOW_STEPS) place scan_stitch place_repair

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------
cts: place
	$(RUN_STAGE) $(FLOW_BUILD)/cts.hash $(FLOW_BUILD)/4_cts.odb \
	  $(FLOW_BUILD)/place.hash flow/setup.tcl flow/report.tcl flow/cts.tcl flow/clock_gates.tcl \
	  flow/clock_balance.tcl $(SDC_FILES) -- \
	  $(FLOW_STEPS) cts

global_route: cts
	$(RUN_STAGE) $(FLOW_BUILD)/global_route.hash $(FLOW_BUILD)/5_1_repair.odb \
	  $(FLOW_BUILD)/cts.hash flow/setup.tcl flow/report.tcl flow/global_route.tcl \
	  flow/global_route_clock.tcl flow/global_route_repair.tcl flow/clock_balance.tcl $(SDC_FILES) -- \
	  $(call flow_steps_at,$(GLOBAL_ROUTE_THREADS)) global_route global_route_clock global_route_repair

route: global_route
	$(RUN_STAGE) $(FLOW_BUILD)/route.hash $(FLOW_BUILD)/5_route.odb \
	  $(FLOW_BUILD)/global_route.hash flow/setup.tcl flow/report.tcl flow/detail_route.tcl -- \
	  $(call flow_steps_at,$(ROUTE_THREADS)) detail_route

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Two routed rounds, each with its edits and its detailed route in sessions
# of their own at ECO_THREADS: the clock round (eco_clock, eco_route_clock)
# resets delay chains and moves far leaf buffers, the repair round
# (eco_repair, eco_route_repair) repairs slew, hold and setup on the
# extracted parasitics. A round named in ECO_FULL_ROUTE is routed in full
# from its guides (eco_route.tcl); the repair round's route so holds both
# rounds' edits. eco_fix, named in ECO_STEPS before eco_swap_apply, routes
# the nets that the repair round's route left with a violation again, and
# the swaps are then applied to its database; on layout_r11 its incremental
# route did not converge (one fault became 76 and DRT-1231), so it is not a
# default step. The flavour swaps (eco_swap, eco_swap_apply) then
# change no wire. ECO_STEPS="eco_swap eco_swap_apply" alone starts the
# swaps from the routed database (the ECO of layout_r10).
ECO_THREADS ?= 12
ECO_FULL_ROUTE ?= repair
ECO_ROUTED   = eco_clock eco_route_clock eco_repair eco_route_repair
ECO_STEPS   ?= $(ECO_ROUTED) eco_swap eco_swap_apply
ECO_INPUT   ?= $(if $(filter eco_route_repair,$(ECO_STEPS)),5_3_eco_repair,5_route)
ECO_APPLY_INPUT ?= $(if $(filter eco_fix,$(ECO_STEPS)),5_3_eco_fix,$(ECO_INPUT))

eco: route
	$(RUN_STAGE) $(FLOW_BUILD)/eco.hash $(FLOW_BUILD)/5_3_eco.odb \
	  $(FLOW_BUILD)/route.hash flow/setup.tcl flow/report.tcl flow/clock_balance.tcl flow/extract.tcl \
	  $(addprefix flow/,$(addsuffix .tcl,$(ECO_ROUTED) eco_swap eco_fix eco_swap_apply eco_common eco_route)) $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(ECO_THREADS) FLOW_ECO_INPUT=$(ECO_INPUT) \
	    FLOW_ECO_APPLY_INPUT=$(ECO_APPLY_INPUT) FLOW_ECO_FULL_ROUTE="$(ECO_FULL_ROUTE)" NETLIST=$(NETLIST) \
	  scripts/flow_steps.sh $(ECO_STEPS)

# ----------------------------------------------------------------------------
# Patch: last edits with every other wire held
# ----------------------------------------------------------------------------
# eco_patch makes the few edits that the ECO's last misses need (a clock
# leaf's flavour, a buffer for far loads over the slew limit, a macro
# chain stage, the nets that the last detailed route left with a
# violation, named in PATCH_DRC), and eco_route_patch routes the unrouted
# nets while every other routed net is held as fixed special wiring
# (held_route.tcl), so that no other wire moves.
PATCH_DRC ?= $(FLOW_BUILD)/$(if $(filter eco_fix,$(ECO_STEPS)),5_3_eco_fix_drc.rpt,$(if $(filter eco_route_repair,$(ECO_STEPS)),5_3_eco_repair_drc.rpt,5_2_route_drc.rpt))

patch: eco
	$(RUN_STAGE) $(FLOW_BUILD)/patch.hash $(FLOW_BUILD)/5_4_patch.odb \
	  $(FLOW_BUILD)/eco.hash flow/setup.tcl flow/report.tcl flow/clock_balance.tcl flow/extract.tcl \
	  flow/eco_common.tcl flow/held_route.tcl flow/held_route_scratch.tcl flow/held_route_check_tiles.tcl \
	  flow/eco_patch.tcl flow/eco_route_patch.tcl \
	  $(SDC_FILES) -- \
	  env FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(ECO_THREADS) FLOW_PATCH_DRC=$(PATCH_DRC) NETLIST=$(NETLIST) \
	  scripts/flow_steps.sh eco_patch eco_route_patch

# Bad case of the held route's round limit: the patch stage's routed
# database with one of the patch's nets unrouted is routed again with a
# router check that finds a fault on that net after every route, and the
# route must stop after its sixth round. It reads the patch stage's
# database and stays outside make signoff and CI (about 40 minutes).
PATCH_ROUNDS_CASE    = $(CURDIR)/build/patch_rounds_case
PATCH_ROUNDS_NET    ?= eco_patch_slew_net_4
PATCH_ROUNDS_THREADS ?= 4

patch_route_rounds_bad_case: patch
	@rm -rf $(PATCH_ROUNDS_CASE) && mkdir -p $(PATCH_ROUNDS_CASE)
	CASE_DB=$(FLOW_BUILD)/5_4_patch.odb CASE_DIR=$(PATCH_ROUNDS_CASE) CASE_NET=$(PATCH_ROUNDS_NET) \
	  openroad -exit -no_init flow/patch_rounds_case.tcl > $(PATCH_ROUNDS_CASE)/case.log 2>&1
	! env FLOW_BUILD=$(PATCH_ROUNDS_CASE) FLOW_THREADS=$(PATCH_ROUNDS_THREADS) \
	  FLOW_ROUTE_CHECK=$(CURDIR)/tests/cases/held_route_check_fault.tcl \
	  scripts/flow_steps.sh eco_route_patch > $(PATCH_ROUNDS_CASE)/run.log 2>&1
	grep -q 'eco patch route: faults left after round 6' $(PATCH_ROUNDS_CASE)/eco_route_patch.log
	test $$(grep -c 'eco patch route: round [2-6] routes' $(PATCH_ROUNDS_CASE)/eco_route_patch.log) -eq 5
	@echo "patch route: the round limit stopped the route after round 6"

final: patch
	$(RUN_STAGE) $(FLOW_BUILD)/final.hash $(FLOW_BUILD)/6_final.gds \
	  $(FLOW_BUILD)/patch.hash flow/setup.tcl flow/final.tcl -- \
	  $(FLOW_STEPS) final

# Hand-off views: abstract, and a timing model for each corner in a
# session of its own
views: final
	$(RUN_STAGE) $(FLOW_BUILD)/views.hash $(FLOW_BUILD)/6_final_fast.lib \
	  $(FLOW_BUILD)/final.hash flow/views.tcl constraints/common.sdc constraints/func.sdc -- \
	  bash -c 'for corner in slow fast; do \
	    for step in slews model; do \
	      FLOW_BUILD=$(FLOW_BUILD) FLOW_VIEW_CORNER=$$corner FLOW_VIEW_STEP=$$step openroad -exit -no_init flow/views.tcl \
	        > $(FLOW_BUILD)/views_$${corner}_$$step.log 2>&1 || { tail -20 $(FLOW_BUILD)/views_$${corner}_$$step.log; exit 1; }; \
	    done; \
	  done'

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
check_floorplan: place
	CHECK_STAGE=floorplan CHECK_DB=$(FLOW_BUILD)/2_1_floorplan.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(FLOW_BUILD)/3_place.odb \
	  openroad -exit -no_init scripts/check_floorplan.tcl

# The bad case holds a rotated bank and, from an older floorplan, banks that
# abut the bank below, so the check must fail on both.
check_floorplan_bad_case:
	! CHECK_STAGE=floorplan CHECK_DB=tests/cases/floorplan_rotated_bank.def \
	    openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_BUILD)/check_bad_case.log 2>&1
	grep -q '^FAIL macro orientation N or FN' $(FLOW_BUILD)/check_bad_case.log
	grep -q '^FAIL stacked banks 0.024 um apart' $(FLOW_BUILD)/check_bad_case.log
