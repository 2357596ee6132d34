# ============================================================================
# check_floorplan.tcl : floorplan, pin and scan targets of a layout
# ============================================================================
# Environment: CHECK_DB (an .odb, or a .def read with the kit's LEFs) and
# CHECK_STAGE (floorplan or placed). Prints one line per check and exits
# with 1 if any fails or cannot run.
source [file join [file dirname [info script]] .. flow setup.tcl]

set database $::env(CHECK_DB)
set stage    $::env(CHECK_STAGE)
if {[file extension $database] eq ".def"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  read_lef $platform_dir/lef/fakeram7_64x256.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_def $database
} else {
  read_db $database
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc near {a b {tolerance 0.002}} { return [expr {abs($a - $b) <= $tolerance}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die     [$block getDieArea]
set width   [um [$die xMax]]
set height  [um [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set points  {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$vertices size]} {incr i} {
  set point [$vertices get $i]
  set vertex [list [um [$point getX]] [um [$point getY]]]
  if {$vertex ne [lindex $points 0]} { lappend points $vertex }
}
set expected [list [list 0 0] [list $width 0] [list $width $notch_y] \
                   [list $notch_x $notch_y] [list $notch_x $height] [list 0 $height]]
set shape_ok [expr {[llength $points] == 6 && [$die xMin] == 0 && [$die yMin] == 0}]
foreach corner $expected {
  set found 0
  foreach point $points {
    if {[near [lindex $point 0] [lindex $corner 0]] && [near [lindex $point 1] [lindex $corner 1]]} { set found 1 }
  }
  if {!$found} { set shape_ok 0 }
}
verdict "outline L with NE notch" $shape_ok "[llength $points] vertices, $width x $height um"
verdict "outline aspect 1.6:1" [expr {abs($width / $height - 1.6) < 0.01}] [format "%.3f" [expr {$width / $height}]]

# ----------------------------------------------------------------------------
# Utilization over the L core
# ----------------------------------------------------------------------------
set area  0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} { incr cells }
}
# The rows stand back from the die edge, so the core is the die's L less
# that band, and its notch is the die's notch.
set core        [$block getCoreArea]
set core_area   [expr {[um [$core dx]] * [um [$core dy]] - $notch_x * $notch_y}]
set utilization [expr {100.0 * $area / $core_area}]
if {$stage eq "floorplan"} {
  verdict "utilization 54 +-1 %" [expr {abs($utilization - 54.0) <= 1.0}] [format "%.2f %%" $utilization]
} else {
  verdict "utilization below 70 %" [expr {$cells > 0 && $utilization < 70.0}] [format "%.2f %%, %d cells" $utilization $cells]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set banks {}
set files {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} { lappend banks $inst }
  if {$master eq "fakeregfile_64x64"} { lappend files $inst }
}
verdict "macro count" [expr {[llength $banks] == 8 && [llength $files] == 2}] "[llength $banks] banks, [llength $files] register files"

set orient_ok 1
set grid_ok   1
set inside_ok 1
set orients   {}
foreach inst [concat $banks $files] {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    set orient_ok 0
    lappend orients "[$inst getName] [$inst getOrient]"
  }
  if {[$box xMin] % [expr {round(0.001 * $dbu)}] || [$box yMin] % [expr {round(0.001 * $dbu)}]} { set grid_ok 0 }
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] ||
      ([um [$box xMax]] > $notch_x + 0.001 && [um [$box yMax]] > $notch_y + 0.001)} { set inside_ok 0 }
}
verdict "macro orientation N or FN" $orient_ok [join $orients ", "]
verdict "macros on manufacturing grid" $grid_ok ""
verdict "macros inside the L" $inside_ok ""

# Pairs: a flipped low bank facing a 30 um channel and an unflipped high bank
set pairs_ok 1
set flush_ok 1
set detail   {}
foreach pair {0 1 2 3} {
  set low  ""
  set high ""
  foreach inst $banks {
    if {[regexp "u_slice\\\\?\\\[$pair\\\\?\\\].*u_bank_(low|high)" [$inst getName] -> half]} { set $half $inst }
  }
  if {$low eq "" || $high eq ""} { set pairs_ok 0; lappend detail "pair $pair incomplete"; continue }
  set channel [expr {[um [[$high getBBox] xMin]] - [um [[$low getBBox] xMax]]}]
  if {![near $channel 30.0 0.01] || [$low getOrient] ne "MY" || [$high getOrient] ne "R0" ||
      [[$low getBBox] yMin] != [[$high getBBox] yMin]} {
    set pairs_ok 0
    lappend detail [format "pair %d channel %.3f um" $pair $channel]
  }
  # Pair 3 sits in the southeast corner, the others against the notch wall
  if {$pair == 3} {
    if {[[$high getBBox] xMax] != [$die xMax] || [[$high getBBox] yMin] != 0} { set flush_ok 0 }
  } elseif {![near [um [[$high getBBox] xMax]] $notch_x]} {
    set flush_ok 0
  }
}
verdict "bank pairs with 30 um channels" $pairs_ok [join $detail ", "]

# Stacked banks: a bank's lowest M4 pin stands 0.048 um above its edge, and
# the technology LEF's M4 spacing table asks 0.072 um next to wide metal such
# as the obstruction of the bank below, so two banks of one column must stand
# at least 0.024 um apart (the floorplan leaves two M4 pitches, 0.096 um).
set stack_ok  1
set stack_min ""
foreach upper $banks {
  foreach lower $banks {
    if {$upper eq $lower} continue
    set ub [$upper getBBox]
    set lb [$lower getBBox]
    if {[$ub xMin] >= [$lb xMax] || [$lb xMin] >= [$ub xMax]} continue
    if {[$ub yMin] < [$lb yMax]} continue
    set gap [um [expr {[$ub yMin] - [$lb yMax]}]]
    if {$gap >= 1.0} continue
    if {$stack_min eq "" || $gap < $stack_min} { set stack_min $gap }
    if {$gap < 0.024 - 1e-6} { set stack_ok 0 }
  }
}
verdict "stacked banks 0.024 um apart" $stack_ok \
  [expr {$stack_min eq "" ? "no stacked banks" : [format "closest %.3f um" $stack_min]}]

set top 0
foreach inst $banks { set top [expr {max($top, [[$inst getBBox] yMax])}] }
if {$top != [$die yMax]} { set flush_ok 0 }
foreach inst $files {
  if {[[$inst getBBox] xMin] != 0 || [$inst getOrient] ne "MY"} { set flush_ok 0 }
}
verdict "macros flush with die edge or notch" $flush_ok ""

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No standard cell within 1 um of a macro, except on the die edge side.
set halo  [expr {round(1.0 * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro [concat $banks $files] {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
verdict "macro keep-outs" [expr {![llength $intruders]}] "[llength $intruders] cells [lrange $intruders 0 2]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_group_ok {pattern edge layers} {
  global block die notch_x notch_y
  set bad {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp $pattern $name] || [$bterm getSigType] ne "SIGNAL"} continue
    incr count
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend bad "$name unplaced"; continue }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
      west  { set on_edge [expr {[$box xMin] == 0}] }
      south { set on_edge [expr {[$box yMin] == 0 && [um [$box xMax]] <= $notch_x}] }
      notch { set on_edge [expr {abs([um [$box yMax]] - $notch_y) < 0.001 && [um [$box xMin]] >= $notch_x}] }
    }
    if {!$on_edge || $layer ni $layers} { lappend bad "$name $layer" }
  }
  if {!$count} { lappend bad "no port matches $pattern" }
  verdict "pins $edge [join $layers /] $pattern" [expr {![llength $bad]}] "$count ports [lrange $bad 0 2]"
}

pin_group_ok {^in_} west {M4 M6}
pin_group_ok {^out_} notch {M5 M7}
pin_group_ok {^(time_base|ring_|clk$|rst_n$|scan_|test_mode$)} south {M5 M7}

# The contribution pins hold the middle of the west edge.
set low  $height
set high 0
foreach bterm [$block getBTerms] {
  if {![string match in_* [$bterm getName]] || ![llength [$bterm getBPins]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set low  [expr {min($low, [um [$box yMin]])}]
  set high [expr {max($high, [um [$box yMax]])}]
}
verdict "contribution pins mid west edge" [expr {$low < $notch_y && $high > $notch_y}] [format "%.1f to %.1f um" $low $high]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signal wires and pins stay on M7 or below, and M8 and M9 carry only the
# supplies. The grid is built after the scan swap, so the floorplan stage
# (before the swap) checks only the flow's setting.
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} { lappend high_signal [$net getName]; break }
  }
}
set supply_top {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} { dict set supply_top [[$box getTechLayer] getName] 1 }
    }
  }
}
verdict "signal routing on M7 and below" [expr {![llength $high_signal]}] "[llength $high_signal] nets"
if {$stage ne "floorplan"} {
  verdict "M8 and M9 supply straps" [expr {[dict exists $supply_top M8] && [dict exists $supply_top M9]}] [lsort [dict keys $supply_top]]
}

set settings [open [file join $project_dir flow setup.tcl]]
set text [read $settings]
close $settings
verdict "flow routes signals on M2 to M7" [regexp {set_routing_layers -signal M2-M7 } $text] ""

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from scan_in[i] through buffers to a scan input, and
# on from each scan flip-flop's output to the next, until scan_out[i]. The
# functional loads on a flip-flop's output are not followed.
proc next_links {net} {
  set links {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend links [list port [$bterm getName]] }
    }
  }
  return $links
}

if {$stage eq "placed"} {
  design_settings

  set clock_of {}
  foreach clock {clk ring_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  set first_stages {}
  foreach {from to} {clk ring_clk ring_clk clk} {
    foreach path [find_timing_paths -from [all_registers -clock $from] -to [get_clocks $to] \
                    -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      dict set first_stages [[sta::sta_to_db_inst [[get_property $path endpoint] instance]] getName] 1
    }
  }

  set chained {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set expected_clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set problems {}
    set flops    {}
    set net      [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set ended    ""
    while {$ended eq "" && [llength $flops] <= 100000} {
      if {$net eq "NULL"} { lappend problems "open link"; break }
      set found [next_links $net]
      if {[llength $found] != 1} { lappend problems "[llength $found] links from [$net getName]"; break }
      lassign [lindex $found 0] kind item
      if {$kind eq "port"} {
        set ended $item
        break
      }
      set name [$item getName]
      if {[dict exists $chained $name]} { lappend problems "$name in two chains"; break }
      dict set chained $name $chain
      lappend flops $name
      if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $expected_clock} {
        lappend problems "$name not on $expected_clock"
      }
      set net [[$item findITerm QN] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} { lappend problems "ends at '$ended'" }
    if {[llength $flops] && [dict exists $first_stages [lindex $flops end]]} {
      lappend problems "ends on synchronizer first stage [lindex $flops end]"
    }
    lappend lengths [llength $flops]
    verdict "scan chain $chain on $expected_clock" [expr {![llength $problems] && [llength $flops]}] \
      "[llength $flops] flip-flops [lrange $problems 0 1]"
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  verdict "every scan flip-flop chained" [expr {$scan_flops == [dict size $chained]}] \
    "$scan_flops scan flip-flops, [dict size $chained] chained"
  set clk_lengths [lrange $lengths 0 6]
  verdict "clk chains balanced" [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1}] \
    $clk_lengths
} else {
  puts "scan chains are stitched after global placement and checked on the placed design"
}

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
