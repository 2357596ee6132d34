# ============================================================================
# eco_patch.tcl : last edits on the ECO's database, for a held-net route
# ============================================================================
# Reads the ECO's database (5_3_eco) with the parasitics that eco_swap.tcl
# extracted from its wires (5_3_eco.spef; the swaps change no wire) and
# makes the few edits that its last misses need, each found by query:
#   1. Clock leaf drivers whose latest clock pin slew at the slow corner is
#      over clock_slew_slow take their next faster flavour (same layout),
#      and those over clock_slew_move also move to their registers.
#   2. Loads of a net whose slew at the slow corner is over
#      data_slew_split take a buffer of their own at their centre, or
#      halfway to a lone load.
#   3. A macro whose fast clock lead is under macro_fast_min loses the last
#      delay chain stage before its clock buffer, where the slow lead then
#      stays under macro_slow_max.
#   4. Nets that the ECO's last detailed route left with a violation
#      (FLOW_PATCH_DRC) lose their wires.
#   5. Endpoints with less than hold_margin of hold slack get hold
#      buffers.
# eco_edit legalises the new cells and unroutes every net whose pins
# changed; eco_route_patch.tcl routes those nets with every other wire held.
source [file join [file dirname [info script]] eco_common.tcl]

# The port budgets count from the mean clock arrival, which the SDC
# measures as it is read (at_mean_arrival), so the parasitics come first.
# Read after the SDC, they left the reference register of layout_r13's
# ECO database chosen from unextracted timing, and the flow read +12.9 ps
# of hold from time_base[4] at the slow corner where sign-off read -3.8.
read_db $build_dir/5_3_eco.odb
read_spef -corner slow $build_dir/5_3_eco.spef
read_spef -corner fast $build_dir/5_3_eco.spef
design_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]
report_stage 5_4_patch_before

# sign-off judges clock pin slew at TT (at most 60 ps); the flow has the
# slow and fast corners only. On layout_r11 the one pin over it read
# 60.097 ps at TT and 64.13 ps here, a ratio of 0.937, so 63.0 ps here
# stands for 59 ps at TT.
set clock_slew_slow 63.0
# A faster flavour took one pin of layout_r11 from 64.1 to under 63 ps. On
# layout_r13 three egress leaves stood 56 um from their registers, with
# pins up to 87 ps, which only a shorter wire can mend.
set clock_slew_move 68.0
# sign-off's data slew limit is 320 ps at SS; loads over 290 ps are split off.
set data_slew_split 290.0
set macro_fast_min  42.0
set macro_slow_max  108.0
# Sign-off read 1.3 ps less hold at FF than the flow at the port registers
# of layout_r13, so the repair keeps 2 ps.
set hold_margin     2.0

# ----------------------------------------------------------------------------
# 1. Clock pin slew
# ----------------------------------------------------------------------------
proc clock_slew_swaps {limit} {
  global db
  set drivers {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [driver_of $net]
    if {$driver eq ""} continue
    dict set drivers [$driver getName] $driver
    puts [format "clock pin %-60s %6.1f ps at the slow corner, driver %s" [get_full_name $pin] $slew [$driver getName]]
  }
  set swapped 0
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    if {![regexp {^(\w+_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} continue
    set next [dict get {R L L SL SL ""} $flavour]
    if {$next eq ""} { puts "clock slew: $name is $master, no faster flavour"; continue }
    replace_cell $name $stem$next
    puts "clock slew: $name $master -> $stem$next"
    incr swapped
  }
  return $swapped
}

# A leaf whose pins are far over the limit moves to its registers' centre
# with its dummy loads, as the clock round's far leaves do. Returns
# {inst x y} triples; eco_edit legalises the moved cells and reroutes
# their nets.
proc clock_leaf_moves {limit} {
  set nets {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  set moves {}
  dict for {name net} $nets {
    set driver    ""
    set registers {}
    set dummies   {}
    set other     0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal]} {
        if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $inst
        } elseif {[string match clkload* [$inst getName]]} {
          lappend dummies $inst
        } else {
          set other 1
        }
      }
    }
    if {$driver eq "" || $other || [$driver isFixed]} {
      puts "clock leaf: $name kept, its driver does not drive registers alone"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [$register getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $registers]}]
    set cy [expr {$sum_y / [llength $registers]}]
    lassign [$driver getLocation] dx dy
    puts [format "clock leaf: %s moves %.1f um to its %d registers with %d dummy loads" [$driver getName] \
      [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}] [llength $registers] [llength $dummies]]
    foreach inst [concat [list $driver] $dummies] { lappend moves [list $inst $cx $cy] }
  }
  return $moves
}

# ----------------------------------------------------------------------------
# 2. Data pin slew
# ----------------------------------------------------------------------------
# Returns {net loads x y} for each net with a load over the slew limit:
# its loads over the split slew, and their centre in database units.
proc slow_load_groups {split} {
  tee -quiet -variable report { report_check_types -max_slew -violators -digits 1 }
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco patch: no net at slew violator $pin" }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set result {}
  dict for {name net} $nets {
    if {[$net getSigType] eq "CLOCK"} continue
    set loads {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin  [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew <= $split} continue
      puts [format "slow load %-60s %6.1f ps at the slow corner" [get_full_name $pin] $slew]
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set count  [llength $loads]
    set x      [expr {$sx / $count}]
    set y      [expr {$sy / $count}]
    set driver [driver_of $net]
    if {$count == 1 && $driver ne ""} {
      # A buffer beside a lone load would see the same long wire at its
      # input, so it goes halfway between the driver and the load.
      lassign [$driver getLocation] dx dy
      set x [expr {($x + $dx) / 2}]
      set y [expr {($y + $dy) / 2}]
    }
    lappend result [list $name $loads $x $y]
  }
  return $result
}

# Each group's loads move to a new net driven by a buffer at their centre
# (halfway to a lone load), whose input joins the old net; eco_edit
# legalises it.
proc split_slow_loads {groups} {
  global block db
  set index 0
  foreach group $groups {
    lassign $group name loads x y
    set net    [$block findNet $name]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] eco_patch_slew_buffer_$index]
    set output [odb::dbNet_create $block eco_patch_slew_net_$index]
    $output setSigType [$net getSigType]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "slew split: [llength $loads] loads of $name to eco_patch_slew_buffer_$index at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
    incr index
  }
  return $index
}

# ----------------------------------------------------------------------------
# 3. Macro clock lead
# ----------------------------------------------------------------------------
# The last chain stage before the macro's clock buffer goes; the stage's
# own delay at each corner estimates the new leads.
proc macro_stage_removals {fast_min slow_max} {
  global block
  set removals {}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set macro ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set macro [[$iterm getInst] getName] }
    }
    if {$macro eq ""} continue
    lassign [macro_leads $macro [reference_pattern $macro]] fast slow
    if {$fast >= $fast_min} continue
    set iterm [$inst findITerm A]
    set stage [driver_of [$iterm getNet]]
    if {$stage eq "" || ![is_delay_buffer $stage]} {
      puts [format "macro lead %-44s fast %6.1f slow %6.1f, no chain stage to remove" $macro $fast $slow]
      continue
    }
    set fast_delay [expr {[get_property [sta_pin $stage Y] arrival_min_rise] - [get_property [sta_pin $stage A] arrival_min_rise]}]
    set slow_delay [expr {[get_property [sta_pin $stage Y] arrival_max_rise] - [get_property [sta_pin $stage A] arrival_max_rise]}]
    set verdict [expr {$slow + $slow_delay <= $slow_max ? "removed" : "kept, the slow lead would pass its bound"}]
    puts [format "macro lead %-44s fast %6.1f slow %6.1f, stage %s (%.1f / %.1f ps) %s" \
      $macro $fast $slow [$stage getName] $fast_delay $slow_delay $verdict]
    if {$verdict eq "removed"} { lappend removals $iterm }
  }
  return $removals
}

proc remove_chain_stage {iterm} {
  global balance_touched
  set net   [$iterm getNet]
  set stage [driver_of $net]
  set above [[$stage findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $stage
  if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  $iterm connect $above
  lappend balance_touched [$above getName]
}

# ----------------------------------------------------------------------------
# 4. Router violations
# ----------------------------------------------------------------------------
proc violation_nets {report} {
  global block
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {whole name} [regexp -all -inline {net:([^\s]+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco patch: no net $name of $report" }
    if {[$net isSpecial]} continue
    dict set nets $name 1
  }
  puts "eco patch: [regexp -all {violation type:} $text] violations in $report, [dict size $nets] signal nets named"
  return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set leaf_moves [clock_leaf_moves $clock_slew_move]
set swaps    [clock_slew_swaps $clock_slew_slow]
set groups   [slow_load_groups $data_slew_split]
set removals [macro_stage_removals $macro_fast_min $macro_slow_max]
set reroutes [violation_nets $::env(FLOW_PATCH_DRC)]
set hold_slack [worst_slack -min]
puts [format "eco patch: hold %.1f ps before the edits" $hold_slack]
puts "eco patch: $swaps clock drivers faster, [llength $leaf_moves] clock cells moved, [llength $groups] nets split, [llength $removals] chain stages removed, [llength $reroutes] nets to route again"

# The router keeps an M6 line end too close to the die edge at the notch
# wall (layout_r11, net17405 in both the full route and a held reroute),
# where its guide runs in the last column of global route cells. That
# column, and the row along the notch floor, take no new wires on M5 to M7.
set die     [$block getDieArea]
set dbu     [$block getDbUnitsPerMicron]
set notch_x [expr {[$die xMax] / 2.0 / $dbu}]
set notch_y [expr {[$die yMax] / 2.0 / $dbu}]
foreach layer {M5 M6 M7} {
  set_global_routing_region_adjustment [list [expr {$notch_x - 0.4}] $notch_y $notch_x [expr {[$die yMax] / double($dbu)}]] \
    -layer $layer -adjustment 1.0
  set_global_routing_region_adjustment [list $notch_x [expr {$notch_y - 0.4}] [expr {[$die xMax] / double($dbu)}] $notch_y] \
    -layer $layer -adjustment 1.0
}

if {[llength $leaf_moves] || [llength $groups] || [llength $removals] || [llength $reroutes] ||
    $hold_slack < $hold_margin} {
  eco_edit patch {
    if {$hold_slack < $hold_margin} {
      repair_timing -hold -hold_margin $hold_margin
    }
    foreach move $leaf_moves {
      lassign $move inst x y
      $inst setLocation $x $y
    }
    split_slow_loads $groups
    foreach iterm $removals { remove_chain_stage $iterm }
    foreach name $reroutes { lappend balance_touched $name }
  }
} else {
  write_eco_record patch 0
  write_db $build_dir/5_3_eco_patch_edit.odb
}
