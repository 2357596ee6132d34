# ============================================================================
# views.mk : hand-off view checks and the IR report
# ============================================================================
# The checks read the views in FLOW_BUILD as the switch top level would use
# them, and the IR report reads the ir folder of the sign-off run in
# VIEWS_SIGNOFF. VIEWS_RUN names the run in the report and its excerpt.
# Each build folder gets its own results folder, since the block's port
# timing is kept between the two sessions of the Liberty check.

FLOW_BUILD     ?= $(CURDIR)/build/flow
VIEWS_BUILD    ?= $(CURDIR)/build/views_check/$(notdir $(FLOW_BUILD))
VIEWS_SIGNOFF  ?= $(CURDIR)/build/signoff/full
VIEWS_RUN      ?=
IR_EXCERPT     ?= runs/ir_report_$(VIEWS_RUN).txt
VIEWS_REPORT   ?= $(FLOW_BUILD)/5_4_patch.txt
VIEWS_BAD       = $(VIEWS_BUILD)/bad
VIEWS_OPENROAD  = openroad -exit -no_init -threads 1
KIT_LEF         = $(FLOW_HOME)/platforms/asap7/lef
IR_LEF          = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/fakeram7_64x256.lef \
                  $(KIT_LEF)/fakeregfile_64x64.lef
IR_REPORT       = scripts/ir_report.py --lef $(IR_LEF)
VIEWS_ENV       = FLOW_BUILD=$(FLOW_BUILD) VIEWS_BUILD=$(VIEWS_BUILD)
VIEWS_BAD_ENV   = FLOW_BUILD=$(FLOW_BUILD) VIEWS_BUILD=$(VIEWS_BAD)

# Runs a check with its whole output in a log, shows the check's own lines
# and keeps its exit status.
show_view_check = $(2) > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL|check_views|Model|Reference|Port|[a-z_]+\[?[0-9]*\]? +(input|output))' $(1); exit $$status

.PHONY: check_views check_views_lef check_views_liberty check_views_liberty_slow check_views_liberty_fast \
        check_views_netlist ir_report ir_report_excerpt views_bad_cases ir_report_bad_case \
        lef_view_bad_case liberty_view_bad_case netlist_view_bad_case

check_views: check_views_lef check_views_liberty check_views_netlist

# ----------------------------------------------------------------------------
# IR report at 1.25 times the peak workload power
# ----------------------------------------------------------------------------
ir_report:
	@mkdir -p $(VIEWS_BUILD)
	@$(IR_REPORT) --ir $(VIEWS_SIGNOFF)/ir --def $(FLOW_BUILD)/6_final.def --run "$(VIEWS_RUN)" \
	  > $(VIEWS_BUILD)/ir_report.txt; status=$$?; \
	sed -n '/^FAIL/p; /^Worst of each rail/,$$p' $(VIEWS_BUILD)/ir_report.txt; \
	echo "full report in $(VIEWS_BUILD)/ir_report.txt"; exit $$status

# The committed summary lists every macro and the ten worst rows of each
# rail, and the second file every row. Run layout_r12's are made with
# VIEWS_RUN=layout_r12 IR_EXCERPT=runs/ir_report_r12.txt
# IR_ROWS=runs/ir_rows_r12.txt.
IR_ROWS ?= runs/ir_rows_$(VIEWS_RUN).txt

ir_report_excerpt:
	@test -n "$(VIEWS_RUN)" || { echo "FAIL ir_report_excerpt: name the run with VIEWS_RUN"; exit 1; }
	$(IR_REPORT) --ir $(VIEWS_SIGNOFF)/ir --def $(FLOW_BUILD)/6_final.def --run "$(VIEWS_RUN)" \
	  --worst-rows 10 --out $(IR_EXCERPT) --rows-out $(IR_ROWS) > /dev/null

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
check_views_lef:
	@mkdir -p $(VIEWS_BUILD)
	@$(call show_view_check,$(VIEWS_BUILD)/lef.log,$(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/check_views_lef.tcl)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# Each corner takes two sessions of its own: the block's port timing from
# the database and SPEF, then the model in a top.
$(VIEWS_BUILD)/block_ports_%.txt: scripts/check_views_block_timing.tcl scripts/check_views_common.tcl \
                                  $(wildcard $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef) \
                                  constraints/func.sdc constraints/common.sdc
	@mkdir -p $(VIEWS_BUILD)
	@rm -f $@
	$(VIEWS_ENV) VIEWS_CORNER=$* VIEWS_OUT=$@ $(VIEWS_OPENROAD) scripts/check_views_block_timing.tcl \
	  > $(VIEWS_BUILD)/block_ports_$*.log 2>&1 || { rm -f $@; tail -20 $(VIEWS_BUILD)/block_ports_$*.log; exit 1; }

check_views_liberty: check_views_liberty_slow check_views_liberty_fast

check_views_liberty_slow check_views_liberty_fast: check_views_liberty_%: $(VIEWS_BUILD)/block_ports_%.txt
	@$(call show_view_check,$(VIEWS_BUILD)/liberty_$*.log,$(VIEWS_ENV) VIEWS_CORNER=$* \
	  VIEWS_BLOCK_PORTS=$(VIEWS_BUILD)/block_ports_$*.txt $(VIEWS_OPENROAD) scripts/check_views_liberty.tcl)

# ----------------------------------------------------------------------------
# Netlist and SPEF
# ----------------------------------------------------------------------------
check_views_netlist:
	@mkdir -p $(VIEWS_BUILD)
	@$(call show_view_check,$(VIEWS_BUILD)/netlist.log,$(VIEWS_ENV) VIEWS_REPORT=$(VIEWS_REPORT) \
	  $(VIEWS_OPENROAD) scripts/check_views_netlist.tcl)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
views_bad_cases: ir_report_bad_case lef_view_bad_case liberty_view_bad_case netlist_view_bad_case
	@echo "view checks and IR report: every bad case failed for its reason"

# The small case holds one register file and three rows. Its copies lose
# the only point of row 3, or have one voltage that does not parse.
ir_report_bad_case:
	@mkdir -p $(VIEWS_BAD)/ir_missing_row $(VIEWS_BAD)/ir_bad_line
	$(IR_REPORT) --ir tests/cases/ir_report --def tests/cases/ir_report/layout.def > $(VIEWS_BAD)/ir_good.log
	grep -q '^VDD macro u_file .* 43.75   6.25$$' $(VIEWS_BAD)/ir_good.log
	cp tests/cases/ir_report/*.log tests/cases/ir_report/VSS.voltage.csv $(VIEWS_BAD)/ir_missing_row
	grep -v '^cell_c1,' tests/cases/ir_report/VDD.voltage.csv > $(VIEWS_BAD)/ir_missing_row/VDD.voltage.csv
	! $(IR_REPORT) --ir $(VIEWS_BAD)/ir_missing_row --def tests/cases/ir_report/layout.def \
	  > $(VIEWS_BAD)/ir_missing_row.log 2>&1
	grep -q '^FAIL IR report: 1 macros or rows have no point: ROW_3$$' $(VIEWS_BAD)/ir_missing_row.log
	cp tests/cases/ir_report/*.log tests/cases/ir_report/VDD.voltage.csv $(VIEWS_BAD)/ir_bad_line
	sed 's/^cell_b1,VSS,M1,0.5940,0.5400,0.003000$$/cell_b1,VSS,M1,0.5940,0.5400,0.003 000/' \
	  tests/cases/ir_report/VSS.voltage.csv > $(VIEWS_BAD)/ir_bad_line/VSS.voltage.csv
	! $(IR_REPORT) --ir $(VIEWS_BAD)/ir_bad_line --def tests/cases/ir_report/layout.def \
	  > $(VIEWS_BAD)/ir_bad_line.log 2>&1
	grep -q '^FAIL IR report: .*VSS.voltage.csv line 5 does not parse' $(VIEWS_BAD)/ir_bad_line.log

# The abstract loses the pin out_valid.
lef_view_bad_case:
	@mkdir -p $(VIEWS_BAD)
	awk '/^  PIN out_valid$$/ { skip = 1 } !skip { print } /^  END out_valid$$/ { skip = 0 }' \
	  $(FLOW_BUILD)/6_final.lef > $(VIEWS_BAD)/pin_missing.lef
	! $(VIEWS_BAD_ENV) VIEWS_LEF=$(VIEWS_BAD)/pin_missing.lef $(VIEWS_OPENROAD) \
	  scripts/check_views_lef.tcl > $(VIEWS_BAD)/lef_pin_missing.log 2>&1
	grep -q '^FAIL signal pins .* 734 pins, 734 names, 735 port bits' $(VIEWS_BAD)/lef_pin_missing.log

# The fast models are handed off as the slow ones. Their clock-to-output
# arcs are then hundreds of ps short at every output.
liberty_view_bad_case: $(VIEWS_BUILD)/block_ports_slow.txt
	@mkdir -p $(VIEWS_BAD)
	! $(VIEWS_BAD_ENV) VIEWS_CORNER=slow VIEWS_LIB=$(FLOW_BUILD)/6_final_fast.lib \
	  VIEWS_BLOCK_PORTS=$(VIEWS_BUILD)/block_ports_slow.txt $(VIEWS_OPENROAD) scripts/check_views_liberty.tcl \
	  > $(VIEWS_BAD)/liberty_wrong_corner.log 2>&1
	grep -q '^FAIL output setup  *worst difference [1-9][0-9][0-9]\.[0-9] ps' $(VIEWS_BAD)/liberty_wrong_corner.log

# The netlist has every SLVT cell swapped for its RVT twin, as a netlist
# from before the threshold voltage choice would.
netlist_view_bad_case:
	@mkdir -p $(VIEWS_BAD)
	sed 's/_ASAP7_75t_SL /_ASAP7_75t_R /' $(FLOW_BUILD)/6_final.v > $(VIEWS_BAD)/no_slvt.v
	! $(VIEWS_BAD_ENV) VIEWS_REPORT=$(VIEWS_REPORT) VIEWS_NETLIST=$(VIEWS_BAD)/no_slvt.v $(VIEWS_OPENROAD) \
	  scripts/check_views_netlist.tcl > $(VIEWS_BAD)/netlist_no_slvt.log 2>&1
	grep -q '^FAIL func_wns_setup_slow ' $(VIEWS_BAD)/netlist_no_slvt.log
	grep -q '^FAIL func_tns_setup_slow ' $(VIEWS_BAD)/netlist_no_slvt.log
