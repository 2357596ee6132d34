# ============================================================================
# checks.mk : the project's own checks and their bad cases
# ============================================================================
# The checks run on the final database and a netlist written from it.
# CHECK_DATABASE names another database of the flow (3_place for the placed
# design, 4_cts for the clock tree), and NETLIST=... on make's command line
# gives the netlist checks a netlist of their own. flow.mk uses NETLIST for
# the synthesized netlist, so only a value given on the command line is
# taken here. CHECK_SPEF_SLOW and CHECK_SPEF_FAST give the clock tree check
# extracted parasitics, by default the final extraction on the final
# database. Another database without them gets estimated parasitics.
# SUPPLY_DB is the database whose M1 to M7 supply wiring is held to
# SUPPLY_START, so that an ECO's final database can be checked against
# the same start.

FLOW_BUILD      ?= $(CURDIR)/build/flow
CHECKS_BUILD    ?= $(CURDIR)/build/own_checks
CHECK_THREADS   ?= 4
CHECK_DATABASE  ?= 6_final
CHECK_ODB        = $(FLOW_BUILD)/$(CHECK_DATABASE).odb
FLOORPLAN_ODB    = $(FLOW_BUILD)/2_1_floorplan.odb
SCAN_CHAINS      = $(FLOW_BUILD)/scan_chains.tsv
BAD_CASES        = $(CHECKS_BUILD)/bad
CHECK_OPENROAD   = openroad -exit -no_init -threads $(CHECK_THREADS)
ifeq ($(CHECK_DATABASE),6_final)
CHECK_SPEF_SLOW ?= $(FLOW_BUILD)/6_final.spef
CHECK_SPEF_FAST ?= $(FLOW_BUILD)/6_final.spef
endif
CHECK_SPEF_SLOW ?=
CHECK_SPEF_FAST ?=
SUPPLY_START    ?= $(FLOW_BUILD)/2_floorplan.odb
SUPPLY_DB       ?= $(CHECK_ODB)

ifeq ($(origin NETLIST),command line)
CHECK_NETLIST   := $(NETLIST)
else
CHECK_NETLIST   := $(CHECKS_BUILD)/$(CHECK_DATABASE).v
endif

# Runs a check with its whole output in a log, shows the check's own lines
# and keeps its exit status.
show_check = $(2) > $(1) 2>&1; status=$$?; grep -vE '^(\[|OpenROAD |Features |This program |Components )' $(1); exit $$status

OWN_CHECKS = check_utilization check_slvt_share check_clock_tree check_supply_wires \
             check_release_interval check_scan_shift check_four_state check_bist_netlist

export CHECK_THREADS

.PHONY: own_checks own_checks_bad_cases $(OWN_CHECKS) checks_bad_cases \
        utilization_bad_case slvt_share_bad_case clock_tree_bad_case release_interval_bad_case \
        eco_swap_apply_bad_case supply_wires_bad_case ir_rows_bad_case

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs even when one before it fails, and the summary gives
# each verdict.
own_checks:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; : > $(CHECKS_BUILD)/summary.txt; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-24s %s\n' $$check $$verdict >> $(CHECKS_BUILD)/summary.txt; \
	done; \
	echo "own checks on $(CHECK_DATABASE):"; cat $(CHECKS_BUILD)/summary.txt; exit $$status

own_checks_bad_cases: utilization_bad_case slvt_share_bad_case clock_tree_bad_case \
                      supply_wires_bad_case release_interval_bad_case checks_bad_cases \
                      eco_swap_apply_bad_case held_route_bad_case ir_rows_bad_case
	@echo "own checks: every bad case failed for its reason"

# ----------------------------------------------------------------------------
# Netlist of a database
# ----------------------------------------------------------------------------
$(CHECKS_BUILD)/$(CHECK_DATABASE).v: scripts/write_netlist.tcl $(wildcard $(CHECK_ODB))
	@test -f $(CHECK_ODB) || { echo "FAIL no database $(CHECK_ODB) to write the netlist from"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)
	NETLIST_DB=$(CHECK_ODB) NETLIST_OUT=$@ openroad -exit -no_init scripts/write_netlist.tcl \
	  > $(CHECKS_BUILD)/write_netlist_$(CHECK_DATABASE).log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/write_netlist_$(CHECK_DATABASE).log; exit 1; }

# ----------------------------------------------------------------------------
# Checks on the database
# ----------------------------------------------------------------------------
# Utilization is checked at the floorplan and on the chosen database, and
# both figures are printed whatever the first gives.
check_utilization:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	(CHECK_STAGE=floorplan CHECK_DB=$(FLOORPLAN_ODB) \
	  $(call show_check,$(CHECKS_BUILD)/utilization_floorplan.log,$(CHECK_OPENROAD) scripts/check_utilization.tcl)) || status=1; \
	(CHECK_STAGE=final CHECK_DB=$(CHECK_ODB) \
	  $(call show_check,$(CHECKS_BUILD)/utilization_final.log,$(CHECK_OPENROAD) scripts/check_utilization.tcl)) || status=1; \
	exit $$status

check_slvt_share:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DB=$(CHECK_ODB) $(call show_check,$(CHECKS_BUILD)/slvt_share.log,$(CHECK_OPENROAD) scripts/check_slvt_share.tcl)

check_clock_tree:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DB=$(CHECK_ODB) CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
	  $(call show_check,$(CHECKS_BUILD)/clock_tree.log,$(CHECK_OPENROAD) scripts/check_clock_tree.tcl)

check_supply_wires:
	@mkdir -p $(CHECKS_BUILD)
	@CHECK_DB=$(SUPPLY_DB) CHECK_START=$(SUPPLY_START) \
	  $(call show_check,$(CHECKS_BUILD)/supply_wires.log,$(CHECK_OPENROAD) scripts/check_supply_wires.tcl)

# ----------------------------------------------------------------------------
# Checks on the RTL
# ----------------------------------------------------------------------------
check_release_interval:
	@mkdir -p $(CHECKS_BUILD)
	@$(call show_check,$(CHECKS_BUILD)/release_interval.log,scripts/check_release_interval.sh $(RELEASE_INTERVAL_ARGS))

# ----------------------------------------------------------------------------
# Checks on the netlist
# ----------------------------------------------------------------------------
check_scan_shift: $(CHECK_NETLIST)
	@$(call show_check,$(CHECKS_BUILD)/scan_shift.log,scripts/scan_shift_sim.sh $(CHECK_NETLIST) $(SCAN_CHAINS))

check_four_state: $(CHECK_NETLIST)
	@$(call show_check,$(CHECKS_BUILD)/four_state.log,scripts/four_state_reset.sh $(CHECK_NETLIST))

check_bist_netlist: $(CHECK_NETLIST)
	@$(call show_check,$(CHECKS_BUILD)/bist_netlist.log,scripts/bist_netlist_sim.sh $(CHECK_NETLIST))

# ----------------------------------------------------------------------------
# Bad cases of the database checks
# ----------------------------------------------------------------------------
# The layouts in tests/cases must match their generator. The overfull
# outline holds the macros and 300 flip-flops (87 SLVT) with taps, decaps
# and fillers in an L of 18,190 um2, so it fails both utilization bounds at
# exactly 71.80% and the SLVT bound at exactly 29.00%. A figure that counted
# the fillers or left out the taps would differ.
$(BAD_CASES)/layouts.ok: scripts/own_check_cases.py tests/cases/overfull_outline.def tests/cases/clock_tree_skewed.def
	@mkdir -p $(BAD_CASES)/layouts
	scripts/own_check_cases.py $(BAD_CASES)/layouts
	cmp $(BAD_CASES)/layouts/overfull_outline.def tests/cases/overfull_outline.def
	cmp $(BAD_CASES)/layouts/clock_tree_skewed.def tests/cases/clock_tree_skewed.def
	touch $@

utilization_bad_case: $(BAD_CASES)/layouts.ok
	! CHECK_STAGE=floorplan CHECK_DB=tests/cases/overfull_outline.def $(CHECK_OPENROAD) \
	  scripts/check_utilization.tcl > $(BAD_CASES)/utilization_floorplan.log 2>&1
	grep -q '^FAIL utilization 71.80 % is outside its bound (53.5 to 54.5 % at the floorplan)' \
	  $(BAD_CASES)/utilization_floorplan.log
	! CHECK_STAGE=final CHECK_DB=tests/cases/overfull_outline.def $(CHECK_OPENROAD) \
	  scripts/check_utilization.tcl > $(BAD_CASES)/utilization_final.log 2>&1
	grep -q '^FAIL utilization 71.80 % is outside its bound (at most 70 % in the final design)' \
	  $(BAD_CASES)/utilization_final.log
	! CHECK_STAGE=final CHECK_DB=$(BAD_CASES)/missing.odb $(CHECK_OPENROAD) \
	  scripts/check_utilization.tcl > $(BAD_CASES)/utilization_missing.log 2>&1
	grep -q '^FAIL utilization: no layout' $(BAD_CASES)/utilization_missing.log

slvt_share_bad_case: $(BAD_CASES)/layouts.ok
	! CHECK_DB=tests/cases/overfull_outline.def $(CHECK_OPENROAD) \
	  scripts/check_slvt_share.tcl > $(BAD_CASES)/slvt_share.log 2>&1
	grep -q '^FAIL SLVT share 29.00 % is above 28 %' $(BAD_CASES)/slvt_share.log
	! CHECK_DB=$(BAD_CASES)/missing.odb $(CHECK_OPENROAD) \
	  scripts/check_slvt_share.tcl > $(BAD_CASES)/slvt_share_missing.log 2>&1
	grep -q '^FAIL SLVT share: no layout' $(BAD_CASES)/slvt_share_missing.log

# In the skewed tree one register, the output port register and the bank
# sit behind 30 buffers, while the ring_clk registers hang on their port.
clock_tree_bad_case: $(BAD_CASES)/layouts.ok
	! CHECK_DB=tests/cases/clock_tree_skewed.def CHECK_SDC=tests/cases/clock_tree_skewed.sdc \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl > $(BAD_CASES)/clock_tree.log 2>&1
	grep -q '^FAIL clk slow register skew ' $(BAD_CASES)/clock_tree.log
	grep -q '^FAIL clk fast register skew ' $(BAD_CASES)/clock_tree.log
	grep -q '^FAIL clk slow insertion delay ' $(BAD_CASES)/clock_tree.log
	grep -q '^FAIL clk fast macro clock lead ' $(BAD_CASES)/clock_tree.log
	grep -q '^FAIL clk slow port register offset .* over 3 registers' $(BAD_CASES)/clock_tree.log
	grep -q '^PASS ring_clk slow register skew ' $(BAD_CASES)/clock_tree.log
	grep -q '^check_clock_tree: 6 checks failed' $(BAD_CASES)/clock_tree.log
	! CHECK_DB=$(BAD_CASES)/missing.odb $(CHECK_OPENROAD) \
	  scripts/check_clock_tree.tcl > $(BAD_CASES)/clock_tree_missing.log 2>&1
	grep -q '^FAIL clock tree: no layout' $(BAD_CASES)/clock_tree_missing.log

# ----------------------------------------------------------------------------
# Bad cases of the supply wire check
# ----------------------------------------------------------------------------
# A copy of the start with its westmost VDD M7 strap one track east must
# fail as one moved box, and a missing start or database, or a database
# cut short, must fail.
SUPPLY_CASES = $(BAD_CASES)/supply_wires

supply_wires_bad_case:
	@test -f $(SUPPLY_START) || { echo "FAIL no database $(SUPPLY_START) for the supply wire cases"; exit 1; }
	@rm -rf $(SUPPLY_CASES) && mkdir -p $(SUPPLY_CASES)
	CASES_DB=$(SUPPLY_START) CASES_NET=VDD CASES_LAYER=M7 CASES_OUT=$(SUPPLY_CASES)/moved_strap.odb \
	  openroad -exit -no_init scripts/move_supply_strap.tcl > $(SUPPLY_CASES)/moved_strap_write.log 2>&1
	! CHECK_DB=$(SUPPLY_CASES)/moved_strap.odb CHECK_START=$(SUPPLY_START) $(CHECK_OPENROAD) \
	  scripts/check_supply_wires.tcl > $(SUPPLY_CASES)/moved_strap.log 2>&1
	grep -q '^FAIL supply wiring M7: 1 moved, 0 missing, 0 extra$$' $(SUPPLY_CASES)/moved_strap.log
	grep -q '^FAIL supply wiring: 1 of [0-9]* VDD and VSS boxes on M1 to M7 differ' $(SUPPLY_CASES)/moved_strap.log
	! CHECK_DB=$(SUPPLY_CASES)/missing.odb CHECK_START=$(SUPPLY_START) $(CHECK_OPENROAD) \
	  scripts/check_supply_wires.tcl > $(SUPPLY_CASES)/missing_database.log 2>&1
	grep -q '^FAIL supply wiring: no layout ' $(SUPPLY_CASES)/missing_database.log
	! CHECK_DB=$(SUPPLY_START) CHECK_START=$(SUPPLY_CASES)/missing.odb $(CHECK_OPENROAD) \
	  scripts/check_supply_wires.tcl > $(SUPPLY_CASES)/missing_start.log 2>&1
	grep -q '^FAIL supply wiring: no start database ' $(SUPPLY_CASES)/missing_start.log
	head -c 1000000 $(SUPPLY_START) > $(SUPPLY_CASES)/cut_short.odb
	! CHECK_DB=$(SUPPLY_CASES)/cut_short.odb CHECK_START=$(SUPPLY_START) $(CHECK_OPENROAD) \
	  scripts/check_supply_wires.tcl > $(SUPPLY_CASES)/cut_short_database.log 2>&1
	grep -q '^FAIL supply wiring: layout .* does not read' $(SUPPLY_CASES)/cut_short_database.log

# ----------------------------------------------------------------------------
# IR report with every row
# ----------------------------------------------------------------------------
IR_CASES  = $(BAD_CASES)/ir_rows

# The small case's row table must match tests/cases/ir_report/rows.txt.
# Its copies lose the register file's VSS point, or end their VDD file
# after row 1 as a cut-short run would, and must fail without a table.
ir_rows_bad_case:
	@rm -rf $(IR_CASES) && mkdir -p $(IR_CASES)/good $(IR_CASES)/no_macro_point $(IR_CASES)/cut_short
	$(IR_REPORT) --ir tests/cases/ir_report --def tests/cases/ir_report/layout.def \
	  --rows-out $(IR_CASES)/good/rows.txt > $(IR_CASES)/good/report.txt
	sed -n '/^Row /,$$p' $(IR_CASES)/good/rows.txt | cmp - tests/cases/ir_report/rows.txt
	cp tests/cases/ir_report/*.log tests/cases/ir_report/VDD.voltage.csv $(IR_CASES)/no_macro_point
	grep -v '^u_file,' tests/cases/ir_report/VSS.voltage.csv > $(IR_CASES)/no_macro_point/VSS.voltage.csv
	! $(IR_REPORT) --ir $(IR_CASES)/no_macro_point --def tests/cases/ir_report/layout.def \
	  --rows-out $(IR_CASES)/no_macro_point/rows.txt > $(IR_CASES)/no_macro_point.log 2>&1
	grep -q '^FAIL IR report: 1 macros or rows have no point: u_file$$' $(IR_CASES)/no_macro_point.log
	test ! -e $(IR_CASES)/no_macro_point/rows.txt
	cp tests/cases/ir_report/*.log tests/cases/ir_report/VSS.voltage.csv $(IR_CASES)/cut_short
	head -n 4 tests/cases/ir_report/VDD.voltage.csv > $(IR_CASES)/cut_short/VDD.voltage.csv
	! $(IR_REPORT) --ir $(IR_CASES)/cut_short --def tests/cases/ir_report/layout.def \
	  --rows-out $(IR_CASES)/cut_short/rows.txt > $(IR_CASES)/cut_short.log 2>&1
	grep -q '^FAIL IR report: 2 macros or rows have no point: ROW_2 ROW_3$$' $(IR_CASES)/cut_short.log
	test ! -e $(IR_CASES)/cut_short/rows.txt

# ----------------------------------------------------------------------------
# Bad cases of the ECO's flavour swaps
# ----------------------------------------------------------------------------
# flow/eco_swap_apply.tcl applies a list of every cell with its master to a
# database and must stop on a cell that the database does not hold, on a
# master of another layout and on a list that leaves a cell out. The
# floorplan database stands in for the routed one, and a list with one
# regular Vt cell moved to LVT must pass on it.
ECO_APPLY_CASES = $(BAD_CASES)/eco_apply
ECO_APPLY       = FLOW_BUILD=$(ECO_APPLY_CASES) FLOW_ECO_INPUT=5_route openroad -exit -no_init flow/eco_swap_apply.tcl

eco_swap_apply_bad_case:
	@test -f $(FLOORPLAN_ODB) || { echo "FAIL no database $(FLOORPLAN_ODB) for the ECO apply cases"; exit 1; }
	@rm -rf $(ECO_APPLY_CASES) && mkdir -p $(ECO_APPLY_CASES)
	ln -s $(FLOORPLAN_ODB) $(ECO_APPLY_CASES)/5_route.odb
	CELLS_DB=$(FLOORPLAN_ODB) CELLS_OUT=$(ECO_APPLY_CASES)/cells.txt openroad -exit -no_init \
	  scripts/write_cell_list.tcl > $(ECO_APPLY_CASES)/cells.log 2>&1
	scripts/eco_swap_lists.py $(ECO_APPLY_CASES)/cells.txt $(ECO_APPLY_CASES)
	read -r cell was now other count < $(ECO_APPLY_CASES)/chosen.txt; \
	cp $(ECO_APPLY_CASES)/good.txt $(ECO_APPLY_CASES)/5_3_eco_swaps.txt; \
	$(ECO_APPLY) > $(ECO_APPLY_CASES)/good.log 2>&1 && \
	grep -q '^eco swap apply: 1 cells changed flavour' $(ECO_APPLY_CASES)/good.log && \
	cp $(ECO_APPLY_CASES)/extra_cell.txt $(ECO_APPLY_CASES)/5_3_eco_swaps.txt && \
	! $(ECO_APPLY) > $(ECO_APPLY_CASES)/extra_cell.log 2>&1 && \
	grep -q 'eco swap apply: no cell eco_no_such_cell in the routed database' $(ECO_APPLY_CASES)/extra_cell.log && \
	cp $(ECO_APPLY_CASES)/other_layout.txt $(ECO_APPLY_CASES)/5_3_eco_swaps.txt && \
	! $(ECO_APPLY) > $(ECO_APPLY_CASES)/other_layout.log 2>&1 && \
	grep -qF "eco swap apply: $$cell from $$was to $$other" $(ECO_APPLY_CASES)/other_layout.log && \
	cp $(ECO_APPLY_CASES)/short.txt $(ECO_APPLY_CASES)/5_3_eco_swaps.txt && \
	! $(ECO_APPLY) > $(ECO_APPLY_CASES)/short.log 2>&1 && \
	grep -qF "eco swap apply: the list has $$((count - 1)) cells, the database $$count" $(ECO_APPLY_CASES)/short.log

# ----------------------------------------------------------------------------
# Bad cases of the release interval
# ----------------------------------------------------------------------------
release_interval_bad_case:
	@mkdir -p $(BAD_CASES)
	! scripts/check_release_interval.sh --log tests/cases/workload_release_9_cycles.log \
	  > $(BAD_CASES)/release_slow.log 2>&1
	grep -q '^FAIL release interval: 9.000 cycles per release is above 128 / 16 = 8.000' \
	  $(BAD_CASES)/release_slow.log
	! scripts/check_release_interval.sh --lanes 32 --log tests/cases/workload_release_8_cycles.log \
	  > $(BAD_CASES)/release_lanes.log 2>&1
	grep -q '^FAIL release interval: 8.000 cycles per release is above 128 / 32 = 4.000' \
	  $(BAD_CASES)/release_lanes.log
	grep -v '^BENCH PASS' tests/cases/workload_release_8_cycles.log > $(BAD_CASES)/workload_failed.log
	! scripts/check_release_interval.sh --log $(BAD_CASES)/workload_failed.log \
	  > $(BAD_CASES)/release_failed_run.log 2>&1
	grep -q '^FAIL release interval: the workload run did not pass' $(BAD_CASES)/release_failed_run.log
	grep -v '^FIGURE release_cycles_per_release' tests/cases/workload_release_8_cycles.log \
	  > $(BAD_CASES)/workload_no_figure.log
	! scripts/check_release_interval.sh --log $(BAD_CASES)/workload_no_figure.log \
	  > $(BAD_CASES)/release_no_figure.log 2>&1
	grep -q '^FAIL release interval: no single release_cycles_per_release figure' $(BAD_CASES)/release_no_figure.log

# ----------------------------------------------------------------------------
# Bad cases of the netlist checks
# ----------------------------------------------------------------------------
# Each check must fail on a copy of the netlist with one fault, for the
# reason given: chain 3 one flip-flop short, the core reset synchronizer's
# reset pins tied high, and one bank (pair 1 high, status bit 7) with a
# stuck cell.
checks_bad_cases: $(CHECK_NETLIST)
	@mkdir -p $(BAD_CASES)
	scripts/netlist_faults.py break-chain $(CHECK_NETLIST) $(SCAN_CHAINS) 3 1000 \
	  $(BAD_CASES)/scan_chain_short.v
	! scripts/scan_shift_sim.sh $(BAD_CASES)/scan_chain_short.v $(SCAN_CHAINS) \
	  > $(BAD_CASES)/scan_chain_short.log 2>&1
	grep -q '^chain 3 .* mismatches *[1-9]' $(BAD_CASES)/scan_chain_short.log
	test $$(grep -c 'mismatches *0$$' $(BAD_CASES)/scan_chain_short.log) -eq 7

	scripts/netlist_faults.py cut-reset $(CHECK_NETLIST) u_core_reset. $(BAD_CASES)/core_reset_cut.v
	! scripts/four_state_reset.sh $(BAD_CASES)/core_reset_cut.v > $(BAD_CASES)/core_reset_cut.log 2>&1
	grep -q 'in_ready is x' $(BAD_CASES)/core_reset_cut.log

	scripts/netlist_faults.py replace-master $(CHECK_NETLIST) 'u_slice[1].u_pair.u_bank_high.u_macro' \
	  fakeram7_64x256_stuck_bit $(BAD_CASES)/bank_stuck_bit.v
	! scripts/bist_netlist_sim.sh $(BAD_CASES)/bank_stuck_bit.v tests/cases/fakeram7_64x256_stuck_bit.sv \
	  > $(BAD_CASES)/bank_stuck_bit.log 2>&1
	grep -q 'done 1 passed 0 banks 00001000 bitmap file 0 state file 0' $(BAD_CASES)/bank_stuck_bit.log
	@echo "netlist bad cases: every check failed on its fault"

# ----------------------------------------------------------------------------
# Held-net route
# ----------------------------------------------------------------------------
# A short wire on the floorplan's first net is held and released, and the
# release must stop when the router wired a held net or a held net has
# more special wiring.
HELD_ROUTE_CASES = $(BAD_CASES)/held_route

held_route_bad_case:
	@test -f $(FLOORPLAN_ODB) || { echo "FAIL no database $(FLOORPLAN_ODB) for the held route cases"; exit 1; }
	@rm -rf $(HELD_ROUTE_CASES) && mkdir -p $(HELD_ROUTE_CASES)
	@CASES_DB=$(FLOORPLAN_ODB) CASES_DIR=$(HELD_ROUTE_CASES) openroad -exit -no_init scripts/held_route_cases.tcl \
	  > $(HELD_ROUTE_CASES)/cases.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(HELD_ROUTE_CASES)/cases.log; \
	  grep -q '^PASS held route cases' $(HELD_ROUTE_CASES)/cases.log && exit $$status
