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
  # Where the router stops with DRT-1231 (a pin without an access point),
  # the named pins' nets lose their wires and the route runs again, up to
  # four times. It stopped so once on layout_r10, on the scan enable of a
  # slot tracker register that the edits had not touched, but in a
  # database whose wires an extraction in the edit session had rewritten
  # (runs/layout_r9.rst, sections 8 and 11). Pins that a run names so can
  # be listed per round in known_pins, so that their nets lose their wires
  # before the first attempt; none is listed now.
  set block [ord::get_db_block]
  proc unroute_pin {pin} {
    global block round
    set slash [string last / $pin]
    set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "eco $round: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {![llength [$net getGuides]]} { error "eco $round: net [$net getName] of $pin has no guides" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco $round: pin $pin without an access point, net [$net getName] loses its wire"
  }
  set known_pins {}
  if {[dict exists $known_pins $round]} {
    foreach pin [dict get $known_pins $round] { unroute_pin $pin }
  }

  # A round named in FLOW_ECO_FULL_ROUTE is routed in full: every signal
  # net loses its wire and the router starts from the global route guides,
  # which every such net keeps (an error otherwise). On layout_r11 the
  # clock round's incremental route stopped at 455 violations for 60 passes
  # (shorts and end-of-line spacing at the moved leaf buffers' clock nets
  # and at scan enable pins that pin access had left without an access
  # point, runs/layout_r11.rst, section 3), while the full route of the
  # same guides had converged to none.
  set full_rounds [expr {[info exists ::env(FLOW_ECO_FULL_ROUTE)] ? $::env(FLOW_ECO_FULL_ROUTE) : ""}]
  if {$round in $full_rounds} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      if {![llength [$net getGuides]]} { error "eco $round: net [$net getName] has a wire but no guides" }
      odb::dbWire_destroy $wire
      incr destroyed
    }
    puts "eco $round: full route, $destroyed nets lose their wires"
  }
  for {set attempt 1} {1} {incr attempt} {
    set attempt_log $build_dir/5_3_eco_${round}_route_$attempt.log
    utl::teeFileBegin $attempt_log
    set failed [catch {
      detailed_route \
        -output_drc $build_dir/5_3_eco_${round}_drc.rpt \
        -verbose 1 {*}$end_iter
    } message]
    utl::teeFileEnd
    if {!$failed} break
    set handle [open $attempt_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins] || $attempt == 4} { error "eco $round: detailed route failed: $message" }
    foreach {line pin} $pins { unroute_pin $pin }
  }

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
