# ============================================================================
# eco_swap_apply.tcl : the ECO's flavour swaps on the routed database
# ============================================================================
# Applies the masters that eco_swap.tcl chose (5_3_eco_swaps.txt, every
# cell with its master) to a routed database (FLOW_ECO_APPLY_INPUT, by
# default the ECO's input FLOW_ECO_INPUT), whose wires stay as the detailed
# router wrote them, and fails on a cell it cannot match or on a master of
# another layout. The extracted parasitics of eco_swap.tcl serve, since no
# wire changes but those that eco_fix.tcl routed again, with the same pins.
source [file join [file dirname [info script]] setup.tcl]
set eco_input [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "5_route"}]
if {[info exists ::env(FLOW_ECO_APPLY_INPUT)] && $::env(FLOW_ECO_APPLY_INPUT) ne ""} {
  set eco_input $::env(FLOW_ECO_APPLY_INPUT)
}
read_db $build_dir/$eco_input.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open $build_dir/5_3_eco_swaps.txt]
set count 0
set swaps 0
while {[gets $handle line] >= 0} {
  set master_name [lindex $line end]
  set name [string range $line 0 end-[expr {[string length $master_name] + 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco swap apply: no cell $name in the routed database" }
  incr count
  set was [[$inst getMaster] getName]
  if {$was eq $master_name} continue
  regsub {_(SL|L|R)$} $was {} was_stem
  regsub {_(SL|L|R)$} $master_name {} now_stem
  if {$was_stem ne $now_stem} { error "eco swap apply: $name from $was to $master_name" }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco swap apply: no master $master_name" }
  if {![$inst swapMaster $master]} { error "eco swap apply: $name did not take $master_name" }
  incr swaps
}
close $handle
if {$count != [llength [$block getInsts]]} {
  error "eco swap apply: the list has $count cells, the database [llength [$block getInsts]]"
}
puts "eco swap apply: $swaps cells changed flavour"
write_db $build_dir/5_3_eco.odb
