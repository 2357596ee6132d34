# ============================================================================
# detail_route.tcl : detailed route, antennas and fill
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1

set figures [open $build_dir/5_1_repair.txt]
if {![regexp {overflow\s+(\d+)} [read $figures] -> overflow]} {
  error "no overflow figure in 5_1_repair.txt"
}
close $figures
if {$overflow > 0 && !([info exists ::env(FLOW_ALLOW_OVERFLOW)] && $::env(FLOW_ALLOW_OVERFLOW))} {
  error "global route left $overflow overflow; detailed routing is not started"
}

load_stage 5_1_repair
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# FLOW_DRT_END_ITER bounds the passes (N gives N + 1 of them), so that a route that
# converges slowly still leaves a database by a known time. Its violations
# then stand in the DRC report and in sign-off.
set end_iter {}
if {[info exists ::env(FLOW_DRT_END_ITER)]} {
  set end_iter [list -droute_end_iter $::env(FLOW_DRT_END_ITER)]
}
detailed_route \
  -output_drc           $build_dir/5_2_route_drc.rpt \
  -output_maze          $build_dir/5_2_route_maze.log \
  -drc_report_iter_step 1 \
  -save_guide_updates \
  -verbose 1 {*}$end_iter
write_db $build_dir/5_2_route_unfilled.odb

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------
# ASAP7 carries no antenna rules, so the check is expected to find nothing.
check_antennas -report_file $build_dir/5_2_antenna.rpt

# Each threshold voltage gets fillers of its own flavor. With LVT fillers
# alone the placer stops at the first RVT gap (DPL-0050).
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/5_route.odb
