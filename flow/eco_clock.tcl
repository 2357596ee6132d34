# ============================================================================
# eco_clock.tcl : clock branch chains on extracted parasitics
# ============================================================================
source [file join [file dirname [info script]] eco_common.tcl]
load_stage 5_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

extract_routed $build_dir/5_route.odb $build_dir/5_3_eco_before.spef
report_stage 5_3_eco_before

# ----------------------------------------------------------------------------
# Branch chains
# ----------------------------------------------------------------------------
# Each branch's delay chain, and each macro's, is set once more against the
# extracted arrivals, with the stage delay that the chains now show,
# towards the lowest target that delay alone meets for 95% of the branches
# (reach_target). A late branch without a chain is left to hold repair.
# FLOW_ECO_SKIP=1 passes the routed database through unchanged.
set branch_registers {}
init_balance_index
set stage_delay   [chain_stage_delay arrival_max_rise 18.0]
set balance_changes [balance_chain_changes 15.0 $stage_delay [reach_target 0.95 $stage_delay]]
set chain_changes [concat $balance_changes [macro_chain_changes 40.0 110.0 95.0]]
# Far leaf buffers move to their registers (far_leaf_moves), outside the
# branches whose chains change here. On layout_r10 extracted, at 20 ps
# after the median and 12 um, and before that exclusion, this selected 19
# leaves, among them all eight of pair 1's release gate clone 8 and four of
# pair 2's sums gate clone 7, the two latest branches with no chain to remove.
set leaf_moves [far_leaf_moves 20.0 12.0 $balance_changes]
set skip [expr {[info exists ::env(FLOW_ECO_SKIP)] && $::env(FLOW_ECO_SKIP)}]

if {!$skip && ([llength $chain_changes] || [llength $leaf_moves])} {
  eco_edit clock {
    foreach move $leaf_moves {
      lassign $move inst x y
      $inst setLocation $x $y
    }
    foreach change $chain_changes {
      lassign $change iterm wanted
      rebuild_chain $iterm "" $wanted
    }
  }
} else {
  write_eco_record clock 0
  write_db $build_dir/5_3_eco_clock_edit.odb
}
