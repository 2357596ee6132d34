# ============================================================================
# held_route_check_fault.tcl : router check that always finds one fault
# ============================================================================
# Stands in for flow/held_route_check_tiles.tcl in the round limit's
# bad case. It runs the same check, then adds a short on the first
# rerouted net (FLOW_CHECK_NETS) at its first wire shape, so that every
# round of the held route meets a fault that no blockage removes.
source [file join [file dirname [info script]] .. .. flow held_route_check_tiles.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set name  [lindex $::env(FLOW_CHECK_NETS) 0]
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set item  [odb::dbWirePathShape]
$itr begin [[$block findNet $name] getWire]
$itr getNextPath $path
while {[$itr getNextShape $item]} {
  set shape [$item cget -shape]
  if {![$shape isVia]} break
}
set handle [open $::env(FLOW_CHECK_REPORT) a]
puts $handle "violation type: Short"
puts $handle "\tsrcs: net:$name net:$name"
puts $handle [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
  [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
  [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}] [[$shape getTechLayer] getName]]
close $handle
