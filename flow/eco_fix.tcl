# ============================================================================
# eco_fix.tcl : the repair round route's last violations, by an ECO route
# ============================================================================
# Reads the repair round's routed database (5_3_eco_repair.odb) and the
# violations that its detailed route left (5_3_eco_repair_drc.rpt). Every
# signal net that a violation names loses its wire, and an incremental
# detailed route connects it again; the stage fails unless that route ends
# with no violation. With no violation named, the database passes through.
# On layout_r11 the full route of the repair round stopped at one metal
# spacing fault on M6 between a net and the notch's routing obstruction,
# which 46 passes did not mend (runs/layout_r11.rst, section 5). The
# flavour swaps are chosen on 5_3_eco_repair's extraction and applied to
# this stage's database: a net that this stage reroutes keeps its pins.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_3_eco_repair
set block [ord::get_db_block]

set handle [open $build_dir/5_3_eco_repair_drc.rpt]
set report [read $handle]
close $handle
set violations [regexp -all {violation type:} $report]
set nets {}
foreach {whole name} [regexp -all -inline {net:([^\s]+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco fix: no net $name of the route report" }
  if {[$net isSpecial]} continue
  dict set nets $name $net
}
puts "eco fix: $violations violations left by the repair round's route, [dict size $nets] signal nets named"

if {$violations > 0 && ![dict size $nets]} {
  error "eco fix: the $violations violations name no signal net to route again"
}
if {[dict size $nets]} {
  dict for {name net} $nets {
    if {![llength [$net getGuides]]} { error "eco fix: net $name has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco fix: net $name loses its wire"
  }
  for {set attempt 1} {1} {incr attempt} {
    set attempt_log $build_dir/5_3_eco_fix_route_$attempt.log
    utl::teeFileBegin $attempt_log
    set failed [catch {
      detailed_route -output_drc $build_dir/5_3_eco_fix_drc.rpt -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} break
    set log [open $attempt_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    if {![llength $pins] || $attempt == 4} { error "eco fix: detailed route failed: $message" }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco fix: no instance for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "eco fix: pin $pin without an access point, net [$net getName] loses its wire"
    }
  }
  set handle [open $build_dir/5_3_eco_fix_drc.rpt]
  set left [regexp -all {violation type:} [read $handle]]
  close $handle
  puts "eco fix: $left violations after the route"
  if {$left > 0} { error "eco fix: $left violations left, see 5_3_eco_fix_drc.rpt" }
  check_placement -verbose
}
write_db $build_dir/5_3_eco_fix.odb
