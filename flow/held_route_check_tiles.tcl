# ============================================================================
# held_route_check_tiles.tcl : router checker over tiles, in one session
# ============================================================================
# One box around every rerouted net of ECO 1 covered most of the die, and
# its check was killed for memory at 36 GB. The rerouted wiring's tiles
# (FLOW_CHECK_BOXES) are checked one at a time instead, on the one design
# that the session read, and their reports are joined.
read_db $::env(FLOW_CHECK_DB)
set report $::env(FLOW_CHECK_REPORT)
set joined [open $report.part w]
set index 0
foreach box $::env(FLOW_CHECK_BOXES) {
  set tile [file rootname $report]_tile_[incr index].rpt
  drt::check_drc -box $box -output_file $tile -marker_name held_route_check
  if {![file exists $tile]} { error "held route check: no report for tile $index" }
  set handle [open $tile]
  puts -nonewline $joined [read $handle]
  close $handle
  file delete $tile
}
close $joined
file rename -force $report.part $report
puts "held route check: $index tiles checked"
