# ============================================================================
# eco_route.tcl : detailed route and fill of an ECO round
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set round $::env(FLOW_ECO_ROUND)
load_stage 5_3_eco_${round}_edit

set record [open $build_dir/5_3_eco_${round}_edit.txt]
if {![regexp {nets_to_route\s+(\d+)} [read $record] -> count]} {
  error "no net count in 5_3_eco_${round}_edit.txt"
}
close $record

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
if {$count > 0} {
  set end_iter {}
  if {[info exists ::env(FLOW_DRT_END_ITER)]} {
    set end_iter [list -droute_end_iter $::env(FLOW_DRT_END_ITER)]
  }
  detailed_route \
    -output_drc $build_dir/5_3_eco_${round}_drc.rpt \
    -verbose 1 {*}$end_iter

  set fillers {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
} else {
  puts "eco $round: no nets to route"
}

write_db $build_dir/5_3_eco_$round.odb
