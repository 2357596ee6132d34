# ============================================================================
# eco_repair.tcl : hold, slew and setup repair on extracted parasitics
# ============================================================================
source [file join [file dirname [info script]] eco_common.tcl]
load_stage 5_3_eco_clock
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_routed $build_dir/5_3_eco_clock.spef
report_stage 5_3_eco_clock

set_case_analysis 0 [get_ports scan_enable]
set setup_slack [worst_slack -max]
unset_case_analysis [get_ports scan_enable]
set hold_slack  [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]

set skip [expr {[info exists ::env(FLOW_ECO_SKIP)] && $::env(FLOW_ECO_SKIP)}]
if {!$skip && ($setup_slack < 0 || $hold_slack < 0 || $electrical > 0)} {
  eco_edit repair {
    repair_design
    repair_timing -hold -hold_margin 5
    repair_timing -setup -repair_tns 100
  }
} else {
  write_eco_record repair 0
  write_db $build_dir/5_3_eco_repair_edit.odb
}
