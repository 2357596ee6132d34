# ============================================================================
# check_views_lef.tcl : abstract LEF placed in an empty top
# ============================================================================
# Environment: FLOW_BUILD, VIEWS_BUILD, and VIEWS_LEF for another abstract
# than FLOW_BUILD/6_final.lef. The pins and outline are compared with the
# block's own DEF exactly, to the 1 nm grid. Exits with 1 if a check fails
# or cannot run.
source [file join [file dirname [info script]] check_views_common.tcl]

set build_dir $::env(FLOW_BUILD)
set views_dir $::env(VIEWS_BUILD)
set abstract  [expr {[info exists ::env(VIEWS_LEF)] ? $::env(VIEWS_LEF) : "$build_dir/6_final.lef"}]
foreach path [list $abstract $build_dir/6_final.v $build_dir/6_final.def] { need_file "LEF view" $path }
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Block outline and pins from its own DEF
# ----------------------------------------------------------------------------
# The PINS section follows the components, so the file is read past them
# to its pins. Coordinates are kept in nm.
set handle [open $build_dir/6_final.def]
set outline {}
set def_pins {}
set in_pins 0
while {[gets $handle line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[string match "DIEAREA *" $line]} {
    foreach {x y} [regexp -all -inline {\-?\d+} $line] { lappend outline [list $x $y] }
  } elseif {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {[string match "END PINS*" $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) } $line -> pin]} {
    set boxes {}
  } elseif {$in_pins && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend boxes [list $layer $x0 $y0 $x1 $y1]
  } elseif {$in_pins && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $line -> px py]} {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      dict lappend def_pins $pin [list $layer [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
    }
  }
}
close $handle
if {$def_units != 1000 || [llength $outline] < 4 || ![dict size $def_pins]} {
  cannot_run "LEF view" "no outline or pins in $build_dir/6_final.def"
}
set xs [lmap point $outline { lindex $point 0 }]
set ys [lmap point $outline { lindex $point 1 }]
set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# The notch is the northeast corner of the bounding box that the L leaves
# out: its wall and floor are the outline's inner coordinates.
set inner_x [lsearch -inline -not -all -exact [lsort -unique -integer $xs] [lindex $die 0]]
set inner_x [lsearch -inline -not -all -exact $inner_x [lindex $die 2]]
set inner_y [lsearch -inline -not -all -exact [lsort -unique -integer $ys] [lindex $die 1]]
set inner_y [lsearch -inline -not -all -exact $inner_y [lindex $die 3]]
if {[llength $inner_x] != 1 || [llength $inner_y] != 1} {
  cannot_run "LEF view" "the outline [join $outline] is not an L"
}
set notch [list $inner_x $inner_y [lindex $die 2] [lindex $die 3]]

# ----------------------------------------------------------------------------
# Empty top with the block placed
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $abstract

set ports [block_ports $build_dir/6_final.v]
write_block_top $ports $views_dir/lef_top.v
read_verilog $views_dir/lef_top.v
link_design sussexite_agg_top

# The block sits on the row and site grid of a 600 x 400 um top.
initialize_floorplan -die_area {0 0 600 400} -core_area {10 10 590 390} -site asap7sc7p5t
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set inst  [$block findInst u_block]
set master [$inst getMaster]
set place_x [expr {round(100.008 * $dbu)}]
set place_y [expr {round(50.22 * $dbu)}]
$inst setOrigin $place_x $place_y
$inst setPlacementStatus FIRM

proc nm {value} {
  global dbu
  return [expr {round($value * 1000.0 / $dbu)}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width  [nm [$master getWidth]]
set height [nm [$master getHeight]]
set die_width  [expr {[lindex $die 2] - [lindex $die 0]}]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
verdict "block master" [$master isBlock] "[$master getName], class [$master getType]"
verdict "size" [expr {$width == $die_width && $height == $die_height}] \
  [format "%.3f x %.3f um, die bounding box %.3f x %.3f um" \
    [expr {$width / 1000.0}] [expr {$height / 1000.0}] [expr {$die_width / 1000.0}] [expr {$die_height / 1000.0}]]
set box [$inst getBBox]
verdict "placed" [expr {[$box xMin] == $place_x && [$box yMin] == $place_y && [nm [$box getDX]] == $die_width}] \
  [format "at %.3f %.3f um in the top, %s" [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}] [$inst getPlacementStatus]]

# ----------------------------------------------------------------------------
# Pins against the block's ports and its own DEF
# ----------------------------------------------------------------------------
set port_count [port_bits $ports]
set signal_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend signal_pins [$mterm getName]
  }
}
verdict "signal pins" [expr {[llength $signal_pins] == $port_count}] \
  "[llength $signal_pins] pins, [llength [lsort -unique $signal_pins]] names, $port_count port bits in 6_final.v"
verdict "supply pins" [expr {[lsort $supplies] eq {VDD VSS}}] [join $supplies]

set misplaced {}
set missing {}
set map {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $def_pins $name]} {
    lappend missing $name
    continue
  }
  set lef_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend lef_boxes [list [[$geometry getTechLayer] getName] [nm [$geometry xMin]] [nm [$geometry yMin]] \
        [nm [$geometry xMax]] [nm [$geometry yMax]]]
    }
  }
  if {[lsort $lef_boxes] ne [lsort [dict get $def_pins $name]]} {
    lappend misplaced $name
  }

  # Placed in the top, the pin must lie on one edge of the L.
  set placed [$iterm getBBox]
  set x0 [expr {[nm [$placed xMin]] - [nm $place_x]}]
  set y0 [expr {[nm [$placed yMin]] - [nm $place_y]}]
  set x1 [expr {[nm [$placed xMax]] - [nm $place_x]}]
  set y1 [expr {[nm [$placed yMax]] - [nm $place_y]}]
  lassign $die left bottom right top
  lassign $notch wall floor
  if {$x0 == $left} {
    set edge west
  } elseif {$y0 == $bottom} {
    set edge south
  } elseif {$x1 == $right && $y1 <= $floor} {
    set edge east
  } elseif {$y1 == $top && $x1 <= $wall} {
    set edge north
  } elseif {$y1 == $floor && $x0 >= $wall} {
    set edge "notch floor"
  } elseif {$x1 == $wall && $y0 >= $floor} {
    set edge "notch wall"
  } else {
    set edge off
  }
  dict incr map "$edge [lindex [lindex $lef_boxes 0] 0]"
}
verdict "pins in the DEF" [expr {![llength $missing]}] \
  "[llength $missing] LEF pins missing from the block's DEF [lrange $missing 0 4]"
verdict "pin shapes" [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins differ from the block's DEF [lrange $misplaced 0 4]"
verdict "pins on the outline" [expr {![dict size [dict filter $map key {off *}]]}] \
  "[join [lmap {key count} $map { set _ "$key $count" }] {, }]"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
set obstructed {}
set over_notch {}
foreach geometry [$master getObstructions] {
  set layer [$geometry getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  lappend obstructed [$layer getName]
  if {[nm [$geometry xMax]] > [lindex $notch 0] && [nm [$geometry yMax]] > [lindex $notch 1] &&
      [nm [$geometry xMin]] < [lindex $notch 2] && [nm [$geometry yMin]] < [lindex $notch 3]} {
    lappend over_notch [$layer getName]
  }
}
set obstructed [lsort -unique -dictionary $obstructed]
verdict "obstructions" [expr {[llength $obstructed] > 0}] "routing layers [join $obstructed]"

# The notch belongs to the traffic manager, so the abstract must leave it
# free for the top's cells and wires.
set over_notch [lsort -unique -dictionary $over_notch]
verdict "notch free" [expr {![llength $over_notch]}] \
  [format "notch %.3f %.3f to %.3f %.3f um, obstructed on %s" {*}[lmap value $notch { expr {$value / 1000.0} }] \
    [expr {[llength $over_notch] ? [join $over_notch] : "no layer"}]]

if {$failures} {
  puts "check_views_lef: $failures checks failed"
  exit 1
}
puts "check_views_lef: every check passed"
