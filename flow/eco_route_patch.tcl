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

if {$count > 0} {
  set held [hold_routed_nets $build_dir/5_3_eco_patch_held.def]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
  }
  puts "eco patch route: [llength $unrouted] nets to route: [join $unrouted {, }]"
  if {[llength $unrouted] > $count} {
    error "eco patch route: [llength $unrouted] unrouted nets, the edits unrouted $count"
  }
  notch_wall_guides $unrouted
  held_route $build_dir/5_3_eco_patch $unrouted $held
  foreach file {5_3_eco_patch_held.def 5_3_eco_patch.held.def 5_3_eco_patch.routed.def} {
    file delete $build_dir/$file
  }

  set handle [open $build_dir/5_3_eco_patch_drc.rpt]
  set left [regexp -all {violation type:} [read $handle]]
  close $handle
  if {$left > 0} { error "eco patch route: $left violations left, see 5_3_eco_patch_drc.rpt" }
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
