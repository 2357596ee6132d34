# ============================================================================
# eco_repair.tcl : hold, slew and setup repair on extracted parasitics
# ============================================================================
source [file join [file dirname [info script]] eco_common.tcl]
load_stage 5_3_eco_clock
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_routed $build_dir/5_3_eco_clock.odb $build_dir/5_3_eco_clock.spef
report_stage 5_3_eco_clock

# The finer trim of a macro lead (macro_vt_trims) is measured once the
# clock round's chains are routed and extracted. It swaps a cell's flavour
# and changes no wire, so it needs no route of its own. On layout_r7's
# extracted parasitics the register files led by 22.5 ps fast and 77.6 ps
# slow: the clock round removes whole chain stages for the fast floor, and
# the trim takes back the slow lead that this adds.
set skip [expr {[info exists ::env(FLOW_ECO_SKIP)] && $::env(FLOW_ECO_SKIP)}]
if {!$skip} { puts "eco: [macro_vt_trims 40.0 110.0] macro clock stages swapped to regular Vt" }

set_case_analysis 0 [get_ports scan_enable]
set setup_slack [worst_slack -max]
unset_case_analysis [get_ports scan_enable]
set hold_slack  [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  $setup_slack $hold_slack $electrical]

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
