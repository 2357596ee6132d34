# ============================================================================
# eco_route_patch.tcl : route the patch's nets with every other wire held
# ============================================================================
# Reads eco_patch.tcl's database, holds every routed net (held_route.tcl),
# routes the nets that the edits unrouted, gives the held nets their wires
# back, fills and writes 5_4_patch.odb. The route must end clean. The
# database is then extracted in a session of its own and timed.
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] held_route.tcl]
load_stage 5_3_eco_patch_edit
set block [ord::get_db_block]

set record [open $build_dir/5_3_eco_patch_edit.txt]
if {![regexp {nets_to_route\s+(\d+)} [read $record] -> count]} {
  error "no net count in 5_3_eco_patch_edit.txt"
}
close $record

# The router left an M6 line end of net17405 too close to the die edge at
# the notch wall, in the repair round's full route and again in a held
# reroute, because its guide ran up the last column of global route cells
# before the wall (layout_r11). The rerouted nets' M5 to M7 guides above
# the notch floor therefore keep out of that column: a box within it moves
# one column west, one that reaches into it is cut at its edge, and a box
# on any layer that starts at the column's edge widens by one column to
# keep the guide connected.
proc notch_wall_guides {names} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set wall   [expr {[$die xMax] / 2}]
  set floor  [expr {[$die yMax] / 2}]
  set edge   0
  set step   0
  set grid   [[$block getGCellGrid] getGridX]
  for {set index 1} {$index < [llength $grid]} {incr index} {
    if {[lindex $grid $index] >= $wall} {
      set edge [lindex $grid [expr {$index - 1}]]
      set step [expr {[lindex $grid $index] - $edge}]
      break
    }
  }
  if {!$step} { error "eco patch route: no global route column at the notch wall" }
  set changed 0
  foreach name $names {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      set box   [$guide getBox]
      set layer [$guide getLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {[$layer getName] in {M5 M6 M7} && $y2 > $floor && $x2 > $edge} {
        if {$x1 >= $edge} {
          set x1 [expr {$x1 - $step}]
          set x2 [expr {$x2 - $step}]
        } else {
          set x2 $edge
        }
      } elseif {$x1 == $edge} {
        set x1 [expr {$x1 - $step}]
      } else {
        continue
      }
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      incr changed
    }
  }
  puts "eco patch route: $changed guide boxes kept out of the notch wall column"
}

# The router keeps the layers' corner spacing between nets that it routes
# but not to held ones: layout_r12's first patch left four M2 and M3
# corner spacing faults between the new nets and held neighbours, which
# sign-off's router check found. After each route the router's checker
# therefore runs over the rerouted nets' wiring in 40 um tiles, in a
# session of its own (in one session it checks the design that it read
# first, and one box around nets spread over the die took 33 GB on
# layout_r13), and every fault beside a rerouted net becomes a routing
# blockage on its layer for the next round's scratch route, for up to six
# rounds. The blockages exist only in the scratch session.
set check_tile 40.0
set check_script [expr {[info exists ::env(FLOW_ROUTE_CHECK)] ? $::env(FLOW_ROUTE_CHECK) : \
                          "$project_dir/flow/held_route_check_tiles.tcl"}]

proc route_faults {names report} {
  global check_tile check_script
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
  puts "eco patch route: the check covers [llength $boxes] tiles of $check_tile um"
  set database [file rootname $report].odb
  write_db $database
  file delete $report
  if {[catch {
    exec env FLOW_CHECK_DB=$database FLOW_CHECK_BOXES=$boxes FLOW_CHECK_REPORT=$report FLOW_CHECK_NETS=$names \
      openroad -exit -no_init -threads $::env(FLOW_THREADS) $check_script \
      > [file rootname $report].log 2>@1
  } message] || ![file exists $report]} {
    error "eco patch route: the router check failed ($message), see [file rootname $report].log"
  }
  file delete $database

  # A bare check also marks false faults at its tiles' edges; only faults
  # that name a rerouted net count.
  set handle [open $report]
  set text [read $handle]
  close $handle
  set faults {}
  foreach violation [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set mine   {}
    set others {}
    foreach {whole net} [regexp -all -inline {net:(\S+)} $violation] {
      if {$net in $names} {
        if {$net ni $mine} { lappend mine $net }
      } elseif {$net ni $others} {
        lappend others $net
      }
    }
    if {![llength $mine]} continue
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)} $violation -> fx1 fy1 fx2 fy2 layer]} {
      error "eco patch route: unparsed fault in $report: [string trim $violation]"
    }
    lappend faults [list $layer [expr {round($fx1 * $dbu)}] [expr {round($fy1 * $dbu)}] \
                                [expr {round($fx2 * $dbu)}] [expr {round($fy2 * $dbu)}] $others $mine]
    puts "eco patch route: fault [string trim [lindex [split $violation \n] 0]] on $layer at $fx1 $fy1, [regexp -all -inline {net:\S+} $violation]"
  }
  puts "eco patch route: [regexp -all {violation type:} $text] checker markers around the rerouted nets, [llength $faults] beside them"
  return $faults
}

# New buffers stand where fill stood, often under held M2 wires, and on
# layout_r13 a held wire over a new buffer's pin left a short that the
# scratch route could not clear. The held signal nets whose M1 or M2
# wiring lies over a pin of a new cell on a net to route are therefore
# routed again with the rest. Clock nets stay held and are routed again
# only if the route names them in a fault.
proc held_nets_over_new_pins {names} {
  set block [ord::get_db_block]
  set pin_boxes {}
  foreach inst [$block getInsts] {
    if {![string match eco_patch_* [$inst getName]]} continue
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
    if {![llength [$net getGuides]]} { error "eco patch route: held net [$net getName] has no guides to route it again" }
    odb::dbWire_destroy [$net getWire]
    lappend cleared [$net getName]
  }
  puts "eco patch route: [llength $cleared] held nets over new pins routed again: [join $cleared {, }]"
  return $cleared
}

if {$count > 0} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  puts "eco patch route: [llength $names] nets to route: [join $names {, }]"
  if {[llength $names] > $count} {
    error "eco patch route: [llength $names] unrouted nets, the edits unrouted $count"
  }
  lappend names {*}[held_nets_over_new_pins $names]
  notch_wall_guides $names

  # After the first round only the nets in a fault are routed again, each
  # round with the blockages so far, and every other rerouted net is held
  # as it came out.
  set rerouted  $names
  set blockages {}
  set dropped   {}
  for {set round 1} {1} {incr round} {
    set held [hold_routed_nets $build_dir/5_3_eco_patch_held.def]
    held_route $build_dir/5_3_eco_patch $names $held $blockages
    foreach file {5_3_eco_patch_held.def 5_3_eco_patch.held.def 5_3_eco_patch.routed.def} {
      file delete $build_dir/$file
    }
    set handle [open $build_dir/5_3_eco_patch_drc.rpt]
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
        error "eco patch route: unparsed fault in 5_3_eco_patch_drc.rpt: [string trim $violation]"
      }
      set dbu  [$block getDbUnitsPerMicron]
      set kept {}
      set hit  0
      foreach blockage $blockages {
        lassign $blockage blayer bx1 by1 bx2 by2
        if {$blayer eq $layer && $bx1 <= round($fx2 * $dbu) && $bx2 >= round($fx1 * $dbu) &&
            $by1 <= round($fy2 * $dbu) && $by2 >= round($fy1 * $dbu)} {
          lappend dropped $blockage
          set hit 1
        } else {
          lappend kept $blockage
        }
      }
      set blockages $kept
      if {$hit} {
        incr conflicts
      } else {
        append other "violation type:$violation"
      }
    }
    if {$conflicts} {
      puts "eco patch route: $conflicts faults against blockages in round $round, [llength $blockages] blockages kept"
    }
    set left [regexp -all {violation type:} $other]
    if {$left > 0} {
      # A held wire can block a pin's access. The held signal nets in the
      # router's faults are routed again with the others in the next round.
      set blocking {}
      set again    {}
      foreach {whole net} [regexp -all -inline {net:(\S+)} $other] {
        if {$net in {VDD VSS} || $net in $blocking || $net in $again} continue
        if {$net in $names} {
          lappend again $net
          continue
        }
        set db_net [$block findNet $net]
        if {$db_net eq "NULL" || [$db_net isSpecial]} continue
        if {![llength [$db_net getGuides]]} { error "eco patch route: held net $net has no guides to route it again" }
        lappend blocking $net
      }
      if {$round >= 6 || (![llength $blocking] && !$conflicts)} {
        error "eco patch route: $left violations left in round $round, see 5_3_eco_patch_drc.rpt"
      }
      file copy -force $build_dir/5_3_eco_patch_drc.rpt $build_dir/5_3_eco_patch_drc_$round.rpt
      puts "eco patch route: $left violations in round $round, held nets [join $blocking {, }] routed again"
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

    set faults [route_faults $rerouted $build_dir/5_3_eco_patch_check_$round.rpt]
    if {![llength $faults]} break
    if {$round >= 6} { error "eco patch route: faults left after round $round, see 5_3_eco_patch_check_$round.rpt" }
    # Where a blockage was dropped, the held neighbour in the fault is
    # routed again with the others instead, so that the router keeps the
    # spacing.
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
        if {![llength [$db_net getGuides]]} { error "eco patch route: held net $net has no guides to route it again" }
        lappend neighbours $net
      }
    }
    if {[llength $neighbours]} {
      puts "eco patch route: held neighbours [join $neighbours {, }] routed again"
    }
    set names [concat $again $neighbours]
    foreach name $neighbours {
      if {$name ni $rerouted} { lappend rerouted $name }
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco patch route: round [expr {$round + 1}] routes [llength $names] nets with [llength $blockages] blockages"
  }
  puts "eco patch route: [llength $rerouted] nets routed again in $round rounds"
  filler_placement [eco_fillers]
  global_connect
  check_placement -verbose
} else {
  puts "eco patch route: no nets to route"
}
write_db $build_dir/5_4_patch.odb

# ----------------------------------------------------------------------------
# Timing of the patched database
# ----------------------------------------------------------------------------
# This session wrote its database before the extraction, which runs in a
# session of its own (extract.tcl).
set_propagated_clock [all_clocks]
extract_routed $build_dir/5_4_patch.odb $build_dir/5_4_patch.spef
report_stage 5_4_patch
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
