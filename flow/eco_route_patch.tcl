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
# sign-off's router check found, and routing those neighbours again only
# moved such faults to their own neighbours. After each route the router's
# checker therefore runs over the rerouted nets, in a session of its own
# (in one session it checks the design that it read first), and every
# fault beside a rerouted net becomes a routing blockage on its layer for
# the next round's scratch route, for up to six rounds. The blockages
# exist only in the scratch session.
proc patch_faults {names report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set item  [odb::dbWirePathShape]
  lassign {1e12 1e12 -1e12 -1e12} x1 y1 x2 y2
  foreach name $names {
    $itr begin [[$block findNet $name] getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $item]} {
        set shape [$item cget -shape]
        set x1 [expr {min($x1, [$shape xMin])}]
        set y1 [expr {min($y1, [$shape yMin])}]
        set x2 [expr {max($x2, [$shape xMax])}]
        set y2 [expr {max($y2, [$shape yMax])}]
      }
    }
  }
  set box [list [expr {int($x1) - $dbu}] [expr {int($y1) - $dbu}] [expr {int($x2) + $dbu}] [expr {int($y2) + $dbu}]]
  set database [file rootname $report].odb
  write_db $database
  file delete $report
  if {[catch {
    exec env FLOW_CHECK_DB=$database FLOW_CHECK_BOX=$box FLOW_CHECK_REPORT=$report \
      openroad -exit -no_init -threads $::env(FLOW_THREADS) $::project_dir/flow/held_route_check.tcl \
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
    set ours 0
    foreach {whole net} [regexp -all -inline {net:(\S+)} $violation] {
      if {$net in $names} { incr ours }
    }
    if {!$ours} continue
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\w+)} $violation -> fx1 fy1 fx2 fy2 layer]} {
      error "eco patch route: unparsed fault in $report: [string trim $violation]"
    }
    lappend faults [list $layer [expr {round($fx1 * $dbu)}] [expr {round($fy1 * $dbu)}] \
                                [expr {round($fx2 * $dbu)}] [expr {round($fy2 * $dbu)}]]
    puts "eco patch route: fault [string trim [lindex [split $violation \n] 0]] on $layer at $fx1 $fy1, [regexp -all -inline {net:\S+} $violation]"
  }
  puts "eco patch route: [regexp -all {violation type:} $text] checker markers around the rerouted nets, [llength $faults] beside them"
  return $faults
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
  notch_wall_guides $names
  set blockages {}
  for {set round 1} {1} {incr round} {
    set held [hold_routed_nets $build_dir/5_3_eco_patch_held.def]
    held_route $build_dir/5_3_eco_patch $names $held $blockages
    foreach file {5_3_eco_patch_held.def 5_3_eco_patch.held.def 5_3_eco_patch.routed.def} {
      file delete $build_dir/$file
    }
    set handle [open $build_dir/5_3_eco_patch_drc.rpt]
    set left [regexp -all {violation type:} [read $handle]]
    close $handle
    if {$left > 0} { error "eco patch route: $left violations left in round $round, see 5_3_eco_patch_drc.rpt" }

    set faults [patch_faults $names $build_dir/5_3_eco_patch_check_$round.rpt]
    if {![llength $faults]} break
    if {$round == 6} { error "eco patch route: faults left after round $round, see 5_3_eco_patch_check_$round.rpt" }
    foreach fault $faults {
      lassign $fault layer fx1 fy1 fx2 fy2
      lappend blockages [list $layer [expr {$fx1 - 30}] [expr {$fy1 - 30}] [expr {$fx2 + 30}] [expr {$fy2 + 30}]]
    }
    foreach name $names {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    puts "eco patch route: round [expr {$round + 1}] routes [llength $names] nets with [llength $blockages] blockages"
  }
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
