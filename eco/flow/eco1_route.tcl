# ============================================================================
# eco1_route.tcl : ECO 1 nets routed with every other wire held
# ============================================================================
source [file join [file dirname [info script]] .. .. flow eco_common.tcl]
source [file join [file dirname [info script]] .. .. flow held_route.tcl]
load_stage 5_3_eco_eco1_edit
set block [ord::get_db_block]

set record [open $build_dir/5_3_eco_eco1_edit.txt]
if {![regexp {nets_to_route\s+(\d+)} [read $record] -> count]} {
  error "eco1 route: no net count in 5_3_eco_eco1_edit.txt"
}
close $record

# The router keeps corner spacing between the nets that it routes but not
# to held ones, so after each route the router's checker runs over the
# rerouted nets in a session of its own, and each fault beside one of them
# becomes a blockage of the next round's scratch route, for up to
# max_rounds rounds. The patch stage of release 1.2 holds the same loop.
set max_rounds [expr {[info exists ::env(FLOW_ROUTE_ROUNDS)] ? $::env(FLOW_ROUTE_ROUNDS) : 6}]
set check_script [expr {[info exists ::env(FLOW_ROUTE_CHECK)] ? $::env(FLOW_ROUTE_CHECK) : \
                          "$project_dir/eco/flow/held_route_check_tiles.tcl"}]
set check_tile 40.0

proc route_faults {names report} {
  global check_script check_tile
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set step  [expr {int($check_tile * $dbu)}]
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  set tiles {}
  foreach name $names {
    $itr begin [[$block findNet $name] getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $item]} {
        set shape [$item cget -shape]
        for {set column [expr {[$shape xMin] / $step}]} {$column <= [$shape xMax] / $step} {incr column} {
          for {set row [expr {[$shape yMin] / $step}]} {$row <= [$shape yMax] / $step} {incr row} {
            dict set tiles [list $column $row] 1
          }
        }
      }
    }
  }
  set boxes {}
  foreach tile [lsort [dict keys $tiles]] {
    lassign $tile column row
    lappend boxes [list [expr {$column * $step - $dbu}] [expr {$row * $step - $dbu}] \
                        [expr {($column + 1) * $step + $dbu}] [expr {($row + 1) * $step + $dbu}]]
  }
  puts "eco1 route: the check covers [llength $boxes] tiles of $check_tile um"
  set database [file rootname $report].odb
  write_db $database
  file delete $report
  if {[catch {
    exec env FLOW_CHECK_DB=$database FLOW_CHECK_BOXES=$boxes FLOW_CHECK_REPORT=$report FLOW_CHECK_NETS=$names \
      openroad -exit -no_init -threads $::env(FLOW_THREADS) $check_script \
      > [file rootname $report].log 2>@1
  } message] || ![file exists $report]} {
    error "eco1 route: the router check failed ($message), see [file rootname $report].log"
  }
  file delete $database

  # A bare check also marks false faults at its tiles' edges; only faults
  # that name a rerouted net count.
  set handle [open $report]
  set text [read $handle]
  close $handle
  set faults {}
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set ours 0
    set others {}
    foreach {whole net} [regexp -all -inline {net:(\S+)} $violation] {
      if {$net in $names} { incr ours } elseif {$net ni $others} { lappend others $net }
    }
    if {!$ours} continue
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)} $violation -> fx1 fy1 fx2 fy2 layer]} {
      error "eco1 route: unparsed fault in $report: [string trim $violation]"
    }
    set mine {}
    foreach {whole net} [regexp -all -inline {net:(\S+)} $violation] {
      if {$net in $names && $net ni $mine} { lappend mine $net }
    }
    lappend faults [list $layer [expr {round($fx1 * $dbu)}] [expr {round($fy1 * $dbu)}] \
                                [expr {round($fx2 * $dbu)}] [expr {round($fy2 * $dbu)}] $others $mine]
    puts "eco1 route: fault [string trim [lindex [split $violation \n] 0]] on $layer at $fx1 $fy1"
  }
  puts "eco1 route: [regexp -all {violation type:} $text] checker markers around the rerouted nets, [llength $faults] beside them"
  return $faults
}

# ----------------------------------------------------------------------------
# Held route
# ----------------------------------------------------------------------------
set names {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend names [$net getName]
}
puts "eco1 route: [llength $names] nets to route: [join $names {, }]"
if {[llength $names] > $count} {
  error "eco1 route: [llength $names] unrouted nets, the edit unrouted $count"
}
if {![llength $names]} { error "eco1 route: no net to route" }

# New cells stand where fill stood, often under held M2 wires. Held, those
# wires left eight M2 shorts at the new pins that 30 router iterations did
# not clear, so the held signal nets whose M1 or M2 wiring lies over a new
# cell's pin are routed again with the rest, for the new cells on the nets
# to route. Clock nets stay held and are routed again only if the route
# names them in a fault.
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]]} continue
  set routed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} { set routed 1 }
  }
  if {!$routed} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set itr  [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set cleared {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  $itr begin [$net getWire]
  set over 0
  while {!$over && [$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 M2}} continue
      foreach box $pin_boxes {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          set over 1
          break
        }
      }
      if {$over} break
    }
  }
  if {!$over} continue
  if {![llength [$net getGuides]]} { error "eco1 route: held net [$net getName] has no guides to route it again" }
  odb::dbWire_destroy [$net getWire]
  lappend cleared [$net getName]
}
puts "eco1 route: [llength $cleared] held nets over new pins routed again: [join $cleared {, }]"
lappend names {*}$cleared

# After the first round only the nets in a fault are routed again, each
# round with the blockages so far, and every other rerouted net is held
# as it came out.
set rerouted  $names
set blockages {}
set dropped   {}
for {set round 1} {1} {incr round} {
  set held [hold_routed_nets $build_dir/5_3_eco1_held.def]
  held_route $build_dir/5_3_eco1 $names $held $blockages
  foreach file {5_3_eco1_held.def 5_3_eco1.held.def 5_3_eco1.routed.def} {
    file delete $build_dir/$file
  }
  set handle [open $build_dir/5_3_eco1_drc.rpt]
  set text [read $handle]
  close $handle

  # A fault against a blockage exists only in the scratch session. It
  # shows that the blockage covers the only way to a pin, so the blockage
  # goes, and the router check judges the wiring there.
  set conflicts 0
  set other ""
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    if {[string first "obstruction:" $violation] < 0} {
      append other "violation type:$violation"
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)} $violation -> fx1 fy1 fx2 fy2 layer]} {
      error "eco1 route: unparsed fault in 5_3_eco1_drc.rpt: [string trim $violation]"
    }
    set dbu [$block getDbUnitsPerMicron]
    set kept {}
    foreach blockage $blockages {
      lassign $blockage blayer bx1 by1 bx2 by2
      if {$blayer eq $layer && $bx1 <= round($fx2 * $dbu) && $bx2 >= round($fx1 * $dbu) &&
          $by1 <= round($fy2 * $dbu) && $by2 >= round($fy1 * $dbu)} {
        lappend dropped $blockage
      } else {
        lappend kept $blockage
      }
    }
    set blockages $kept
    incr conflicts
  }
  if {$conflicts} {
    puts "eco1 route: $conflicts faults against blockages in round $round, [llength $blockages] blockages kept"
  }
  set text $other
  set left [regexp -all {violation type:} $text]
  if {$left > 0} {
    # A new cell can stand under a held wire that blocks its pin access.
    # The held signal nets in the router's faults are routed again with
    # the others in the next round.
    set blocking {}
    set again    {}
    foreach {whole net} [regexp -all -inline {net:(\S+)} $text] {
      if {$net in {VDD VSS} || $net in $blocking || $net in $again} continue
      if {$net in $names} {
        lappend again $net
        continue
      }
      set db_net [$block findNet $net]
      if {$db_net eq "NULL" || [$db_net isSpecial]} continue
      if {![llength [$db_net getGuides]]} { error "eco1 route: held net $net has no guides to route it again" }
      lappend blocking $net
    }
    if {![llength $blocking] || $round >= $max_rounds} {
      error "eco1 route: $left violations left in round $round, see 5_3_eco1_drc.rpt"
    }
    file copy -force $build_dir/5_3_eco1_drc.rpt $build_dir/5_3_eco1_drc_$round.rpt
    puts "eco1 route: $left violations in round $round, held nets [join $blocking {, }] routed again"
    set names [concat $again $blocking]
    foreach name $blocking {
      if {$name ni $rerouted} { lappend rerouted $name }
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    continue
  }

  set faults [route_faults $rerouted $build_dir/5_3_eco1_check_$round.rpt]
  if {![llength $faults]} break
  if {$round >= $max_rounds} { error "eco1 route: faults left after round $round, see 5_3_eco1_check_$round.rpt" }
  # Where a blockage was dropped, the held neighbour in the fault is routed
  # again with the others instead, so that the router keeps the spacing.
  set neighbours {}
  set again      {}
  foreach fault $faults {
    lassign $fault layer fx1 fy1 fx2 fy2 others mine
    foreach net $mine {
      if {$net ni $again} { lappend again $net }
    }
    set blockage [list $layer [expr {$fx1 - 30}] [expr {$fy1 - 30}] [expr {$fx2 + 30}] [expr {$fy2 + 30}]]
    set clear 1
    foreach old $dropped {
      lassign $old blayer bx1 by1 bx2 by2
      if {$blayer eq $layer && $bx1 <= [lindex $blockage 3] && $bx2 >= [lindex $blockage 1] &&
          $by1 <= [lindex $blockage 4] && $by2 >= [lindex $blockage 2]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend blockages $blockage
      continue
    }
    foreach net $others {
      set db_net [$block findNet $net]
      if {$db_net eq "NULL" || [$db_net isSpecial] || $net in $neighbours} continue
      if {![llength [$db_net getGuides]]} { error "eco1 route: held net $net has no guides to route it again" }
      lappend neighbours $net
    }
  }
  if {[llength $neighbours]} {
    puts "eco1 route: held neighbours [join $neighbours {, }] routed again"
  }
  set names [concat $again $neighbours]
  foreach name $neighbours {
    if {$name ni $rerouted} { lappend rerouted $name }
  }
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco1 route: round [expr {$round + 1}] routes [llength $names] nets with [llength $blockages] blockages"
}
puts "eco1 route: [llength $rerouted] nets routed again in all"

puts "eco1 route: $round rounds"
global_connect
check_placement -verbose
write_db $build_dir/5_4_patch.odb

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
extract_routed $build_dir/5_4_patch.odb $build_dir/5_4_patch.spef
report_stage 5_4_eco1
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set macro [[$iterm getInst] getName]
    lassign [macro_leads $macro [reference_pattern $macro]] fast slow
    puts [format "macro lead %-44s fast %6.1f slow %6.1f" $macro $fast $slow]
  }
}
report_check_types -max_slew -max_capacitance -violators -digits 1
