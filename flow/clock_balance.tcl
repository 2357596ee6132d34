# ============================================================================
# clock_balance.tcl : clock branches, their arrivals and delay chains
# ============================================================================
# Sourced by the clock tree, global route and ECO stages, which set block, db,
# balance_index and branch_registers. rebuild_chain adds the nets it
# changes to balance_touched.
set balance_touched {}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc sta_pin {inst pin} {
  return [get_pins [$inst getName]/$pin]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_delay_buffer {inst} {
  return [string match clock_balance_delay_* [$inst getName]]
}

# Clock regions
# The low banks of pairs 0 to 2 stand in one column from the bank block's
# floor to the north edge, and only the trunk may cross it. W lies west of
# the column, C is the slice channel east of it, and S is the rest.
proc clock_region_bounds {} {
  global block clock_column
  set x1 1e12
  set x2 -1e12
  set y1 1e12
  set channel_x2 1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {u_slice\\?\[([0-2])\\?\]\.u_pair\.u_bank_(low|high)} [$inst getName] -> pair half]} continue
    set box [$inst getBBox]
    if {$half eq "low"} {
      set x1 [expr {min($x1, [$box xMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y1 [expr {min($y1, [$box yMin])}]
    } else {
      set channel_x2 [expr {min($channel_x2, [$box xMin])}]
    }
  }
  if {$x2 < $x1} { error "clock regions: low banks of pairs 0 to 2 not found" }
  set clock_column [list $x1 $x2 $y1 $channel_x2]
}

proc clock_region {x y} {
  global clock_column
  if {![info exists clock_column]} { clock_region_bounds }
  lassign $clock_column x1 x2 y1 channel_x2
  if {$x < $x1} { return W }
  if {$y >= $y1 && $x >= $x2 && $x <= $channel_x2} { return C }
  return S
}

proc inst_region {inst} {
  lassign [$inst getLocation] x y
  return [clock_region $x $y]
}

# Registers below a net, through buffers
proc registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [sta_pin $inst CLK]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return $pins
}

# Upper tree nets as taps, and the branches: leaf buffers and clock gates
proc clock_branches {} {
  global block branch_registers
  set taps     {}
  set branches {}
  set pending  [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set leaf 0
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[string match ICG* $master]} {
        set name [$inst getName]
        if {![dict exists $branch_registers $name]} {
          dict set branch_registers $name [registers_below [[$inst findITerm GCLK] getNet]]
        }
        set registers [dict get $branch_registers $name]
        if {[llength $registers]} { dict set branches $name [list $inst CLK $registers] }
      }
    }
    set driver [driver_of $net]
    if {$driver eq "" || [is_delay_buffer $driver]} continue
    if {$leaf} {
      set name [$driver getName]
      if {![dict exists $branch_registers $name]} {
        dict set branch_registers $name [registers_below $net]
      }
      set registers [dict get $branch_registers $name]
      if {[llength $registers]} { dict set branches $name [list $driver A $registers] }
    } else {
      lassign [$driver getLocation] x y
      lappend taps [list $net [sta_pin $driver Y] $x $y]
    }
  }
  return [list $taps $branches]
}

proc median_arrival {pins {property arrival_max_rise}} {
  set arrivals {}
  foreach pin $pins { lappend arrivals [get_property $pin $property] }
  return [median $arrivals]
}

proc chain_length {iterm} {
  set length 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_delay_buffer $driver]} break
    incr length
    set net [[$driver findITerm A] getNet]
  }
  return $length
}

# Hang a branch input on a net through a chain of delay buffers, after
# removing the chain it had. Returns the net above the old chain.
proc rebuild_chain {iterm source length} {
  global block db balance_index balance_touched
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_delay_buffer $driver]} break
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    set net $above
  }
  if {$source eq ""} { set source $net }
  lappend balance_touched [$net getName] [$source getName]
  lassign [[$iterm getInst] getLocation] x y
  for {set stage 0} {$stage < $length} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_balance_delay_$balance_index]
    set output [odb::dbNet_create $block clock_balance_net_$balance_index]
    incr balance_index
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $output
  }
  $iterm connect $source
  lappend balance_touched [$source getName]
}

proc register_median {pattern property} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == CLK"] {
    if {[string match $pattern [string map {\\ ""} [get_full_name [$pin instance]]]]} {
      lappend arrivals [get_property $pin $property]
    }
  }
  return [median $arrivals]
}

# A bank exchanges data with its own pair's registers, and a register file
# with the slot tracker's.
proc reference_pattern {macro} {
  if {[regexp {^u_slice\[(\d)\]\.u_pair\.} [string map {\\ ""} $macro] -> pair]} {
    return "u_slice\\\[$pair\\\].u_pair.*"
  }
  if {[regexp {^u_(bitmap|state)_file\.} $macro]} { return u_slot_tracker.* }
  return *
}

proc macro_arrival {macro property} {
  set arrival 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"] {
    if {[[sta::sta_to_db_inst [$pin instance]] getName] eq $macro} {
      set arrival [expr {max($arrival, [get_property $pin $property])}]
    }
  }
  return $arrival
}

# Delay of one chain stage at a corner, from the chains in the tree
proc chain_stage_delay {property default} {
  global block
  set delays {}
  foreach inst [$block getInsts] {
    if {[is_delay_buffer $inst]} {
      lappend delays [expr {[get_property [sta_pin $inst Y] $property] -
                            [get_property [sta_pin $inst A] $property]}]
    }
  }
  return [expr {[llength $delays] ? [median $delays] : $default}]
}

# The lowest target that delay alone can meet for a fraction of the
# branches (0.95, say): that fraction of the earliest arrivals the
# branches can reach, each branch's median less its chain. A median
# target left 237 of 552 branches late with no chain to remove on the
# global route's parasitics of run layout_r4.
proc reach_target {reach stage_delay} {
  lassign [clock_branches] taps branches
  set earliest {}
  dict for {name branch} $branches {
    lassign $branch inst pin registers
    lappend earliest [expr {[median_arrival $registers] - [chain_length [$inst findITerm $pin]] * $stage_delay}]
  }
  set earliest [lsort -real $earliest]
  set count    [llength $earliest]
  return [lindex $earliest [expr {min($count - 1, int($reach * $count))}]]
}

# Chain lengths that bring each branch near a target at both corners, as
# {iterm length} pairs. Without a target, the median of the branches'
# medians serves. A chain stage takes about 2.4 times as long at the slow
# corner as at the fast one, while a wire's delay hardly changes, so a
# branch that is late by its wires cannot meet both corners by its chain.
# Each branch takes the length that minimises the larger of its two
# errors, each over half its corner's skew bound (50 ps slow, 25 ps fast).
# The fast target is the branches' median fast arrival with the chains
# that the slow corner alone would give them.
proc balance_chain_changes {window stage_delay {target ""}} {
  lassign [clock_branches] taps branches
  set fast_stage [chain_stage_delay arrival_min_rise 11.0]
  set medians {}
  dict for {name branch} $branches {
    set registers [lindex $branch 2]
    dict set medians $name [list [median_arrival $registers] [median_arrival $registers arrival_min_rise]]
  }
  if {$target eq ""} {
    set slow_medians {}
    dict for {name entry} $medians { lappend slow_medians [lindex $entry 0] }
    set target [median $slow_medians]
  }

  set lengths {}
  set fast_arrivals {}
  dict for {name branch} $branches {
    lassign $branch inst pin registers
    lassign [dict get $medians $name] slow fast
    set length [chain_length [$inst findITerm $pin]]
    set slow_only [expr {max(0, $length + round(($target - $slow) / $stage_delay))}]
    dict set lengths $name [list $length $slow_only]
    lappend fast_arrivals [expr {$fast + ($slow_only - $length) * $fast_stage}]
  }
  set fast_target [median $fast_arrivals]

  set changes {}
  set late    0
  set late_branches {}
  dict for {name branch} $branches {
    lassign $branch inst pin registers
    lassign [dict get $medians $name] slow fast
    lassign [dict get $lengths $name] length slow_only
    if {abs($slow - $target) <= $window && abs($fast - $fast_target) <= $window / 2.0} continue
    if {$slow - $length * $stage_delay - $target > $window} {
      incr late
      lappend late_branches [list $name [expr {$slow - $length * $stage_delay - $target}] [llength $registers]]
    }
    set wanted    $length
    set best_cost 1e30
    for {set trial [expr {max(0, $slow_only - 3)}]} {$trial <= $slow_only + 3} {incr trial} {
      set slow_error [expr {abs($slow + ($trial - $length) * $stage_delay - $target) / 50.0}]
      set fast_error [expr {abs($fast + ($trial - $length) * $fast_stage - $fast_target) / 25.0}]
      set cost [expr {max($slow_error, $fast_error) + 0.001 * abs($trial - $slow_only)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set wanted    $trial
      }
    }
    if {$wanted != $length} { lappend changes [list [$inst findITerm $pin] $wanted] }
  }
  puts [format "clock balance: target %.1f ps slow, %.1f ps fast, stage %.1f / %.1f ps, %d of %d branches to change, %d late without a chain" \
    $target $fast_target $stage_delay $fast_stage [llength $changes] [dict size $branches] $late]
  foreach entry [lrange [lsort -real -decreasing -index 1 $late_branches] 0 9] {
    lassign $entry name excess count
    puts [format "clock balance: late branch %-40s %6.1f ps over, %d registers" $name $excess $count]
  }
  return $changes
}

# Chain lengths at the macros' clock buffers that bring the slow lead under
# its bound while the fast lead keeps its floor
proc macro_chain_changes {fast_min slow_max slow_goal} {
  global block
  set slow_stage [chain_stage_delay arrival_max_rise 18.0]
  set fast_stage [chain_stage_delay arrival_min_rise 11.0]
  set changes {}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set macro [[$iterm getInst] getName] }
    }
    set pattern   [reference_pattern $macro]
    set fast_lead [expr {[register_median $pattern arrival_min_rise] - [macro_arrival $macro arrival_min_rise]}]
    set slow_lead [expr {[register_median $pattern arrival_max_rise] - [macro_arrival $macro arrival_max_rise]}]
    set iterm  [$inst findITerm A]
    set length [chain_length $iterm]
    set steps  0
    if {$slow_lead > $slow_max} {
      set steps [expr {int(ceil(($slow_lead - $slow_goal) / $slow_stage))}]
      while {$steps > 0 && $fast_lead - $steps * $fast_stage < $fast_min} { incr steps -1 }
    } elseif {$fast_lead < $fast_min} {
      set steps [expr {-min($length, int(ceil(($fast_min - $fast_lead) / $fast_stage)))}]
    }
    puts [format "macro lead %-44s fast %6.1f slow %6.1f chain %d%+d" $macro $fast_lead $slow_lead $length $steps]
    if {$steps != 0} { lappend changes [list $iterm [expr {$length + $steps}]] }
  }
  return $changes
}

# A chain stage (about 28 ps slow and 14 ps fast on global route
# parasitics) is too coarse where the window between the fast lead's floor
# and the slow lead's bound is narrower than one stage: layout_r8's register
# files led by 46.5 ps fast and 115.8 ps slow, so one more stage would have
# taken the fast lead to about 32 ps. A finer trim swaps single stages of
# the macro's clock path (its clock buffer and chain) to the next slower
# threshold voltage flavour of the same cell (SLVT, LVT, RVT). On
# layout_r8's global route parasitics one LVT to RVT swap added 13.8 ps
# slow and 3.9 ps fast. The flavours share the cell's layout, so no
# placement or wire changes. Each step tries every stage, keeps the swap
# with the smallest slow lead that leaves the fast lead on its floor, and
# stops once the slow lead is within its bound. A fast lead under its
# floor on a path without chain stages takes the next faster flavours in
# the same way, while the slow lead keeps its bound. Returns the number of
# cells swapped.
# A swap drops the estimated parasitics of the cell's nets (on layout_r8's
# tree stage the bitmap file's lead read 43.0 ps fast before a swap and
# 97.0 ps after), so ESTIMATE, the stage's own estimate command, runs after
# each swap. Parasitics read from a SPEF are kept, and ESTIMATE is empty.
proc macro_vt_trims {fast_min slow_max {estimate {}}} {
  global block
  set swapped 0
  set fast_stage [chain_stage_delay arrival_min_rise 11.0]
  # Flavours from the fastest to the slowest
  set flavours {SL L R}
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set macro ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set macro [[$iterm getInst] getName] }
    }
    if {$macro eq ""} continue
    set pattern [reference_pattern $macro]
    set leads [macro_leads $macro $pattern]
    lassign $leads fast_lead slow_lead
    set stages [list $inst]
    set above [[$inst findITerm A] getNet]
    while {$above ne "NULL"} {
      set driver [driver_of $above]
      if {$driver eq "" || ![is_delay_buffer $driver]} break
      lappend stages $driver
      set above [[$driver findITerm A] getNet]
    }
    # A slow lead over its bound takes slower stages while the fast lead
    # keeps its floor; a fast lead under its floor with no chain stage left
    # to remove takes faster stages while the slow lead keeps its bound. A
    # lead that a whole chain stage can mend is left to macro_chain_changes.
    if {$slow_lead > $slow_max && $fast_lead >= $fast_min && $fast_lead - $fast_stage < $fast_min} {
      set step 1
    } elseif {$fast_lead < $fast_min && $slow_lead <= $slow_max && [llength $stages] == 1} {
      set step -1
    } else {
      continue
    }
    set count 0
    while {$step > 0 ? [lindex $leads 1] > $slow_max : [lindex $leads 0] < $fast_min} {
      set best ""
      foreach stage $stages {
        set master [[$stage getMaster] getName]
        if {![regexp {^(BUF\w+_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} continue
        set index [expr {[lsearch $flavours $flavour] + $step}]
        if {$index < 0 || $index >= [llength $flavours]} continue
        set trial_master $stem[lindex $flavours $index]
        replace_cell [$stage getName] $trial_master
        uplevel #0 $estimate
        set trial [macro_leads $macro $pattern]
        replace_cell [$stage getName] $master
        uplevel #0 $estimate
        lassign $trial trial_fast trial_slow
        if {$step > 0} {
          if {$trial_fast < $fast_min} continue
          set better [expr {$best eq "" || $trial_slow < [lindex $best 3 1]}]
        } else {
          if {$trial_slow > $slow_max} continue
          set better [expr {$best eq "" || $trial_fast > [lindex $best 3 0]}]
        }
        if {$better} { set best [list $stage $trial_master - $trial] }
      }
      if {$best eq ""} break
      lassign $best stage master - leads
      replace_cell [$stage getName] $master
      uplevel #0 $estimate
      incr count
    }
    puts [format "macro lead trim %-44s fast %6.1f slow %6.1f, %d stages %s of %d" \
      $macro [lindex $leads 0] [lindex $leads 1] $count [expr {$step > 0 ? "slower" : "faster"}] [llength $stages]]
    incr swapped $count
  }
  return $swapped
}

proc macro_leads {macro pattern} {
  return [list \
    [expr {[register_median $pattern arrival_min_rise] - [macro_arrival $macro arrival_min_rise]}] \
    [expr {[register_median $pattern arrival_max_rise] - [macro_arrival $macro arrival_max_rise]}]]
}

# Numbering of new delay buffers after the highest one in the database
proc init_balance_index {} {
  global block balance_index
  set balance_index 0
  foreach inst [$block getInsts] {
    if {[regexp {^clock_balance_delay_(\d+)$} [$inst getName] -> index]} {
      set balance_index [expr {max($balance_index, $index + 1)}]
    }
  }
}

# The clock nets with the longest wire delay at the slow corner, from the
# driver's output to its latest load, as lines of the log
proc clock_wire_report {count} {
  global block
  set delays {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set from [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set start [get_property $from arrival_max_rise]
    if {$start eq "" || $start eq "INF"} continue
    set worst 0.0
    foreach load $loads {
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      set worst [expr {max($worst, $arrival - $start)}]
    }
    lappend delays [list [$net getName] $worst [llength $loads] [[[$driver getInst] getMaster] getName]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $delays] 0 [expr {$count - 1}]] {
    lassign $entry name delay loads master
    puts [format "clock wire: %-40s %6.1f ps to its latest load, %4d loads, driver %s" $name $delay $loads $master]
  }
}

# Late branches that no chain removal can bring to the target, each moved
# to an earlier upper tree net within distance um, with the chain that
# then brings it to the target, as {iterm tap_net length} triples. The tap
# lies in the branch's clock region and is the latest one early enough by
# a window, its wire to the branch
# counted at 0.5 ps/um, so that the chain stays short. A tap takes one
# moved branch a call, since each new load slows its own registers.
proc late_branch_moves {target window stage_delay distance} {
  lassign [clock_branches] taps branches
  set moves    {}
  set tap_uses {}
  dict for {name branch} $branches {
    lassign $branch inst pin registers
    set iterm  [$inst findITerm $pin]
    set length [chain_length $iterm]
    set branch_median [median_arrival $registers]
    if {$branch_median - $length * $stage_delay - $target <= $window} continue
    set input_arrival [get_property [sta_pin $inst $pin] arrival_max_rise]
    set need [expr {$input_arrival - ($branch_median - $target)}]
    lassign [$inst getLocation] bx by
    set region [clock_region $bx $by]
    set best ""
    set best_arrival -1e30
    foreach tap $taps {
      lassign $tap tap_net tap_pin x y
      if {[dict exists $tap_uses [$tap_net getName]]} continue
      if {[clock_region $x $y] ne $region} continue
      set span [expr {(abs($x - $bx) + abs($y - $by)) / 1000.0}]
      if {$span > $distance} continue
      set arrival [expr {[get_property $tap_pin arrival_max_rise] + 0.5 * $span}]
      if {$arrival > $need - $window} continue
      if {$arrival > $best_arrival} {
        set best_arrival $arrival
        set best $tap_net
      }
    }
    if {$best eq ""} {
      puts [format "clock balance: late branch %s has no earlier tap within %.0f um" $name $distance]
      continue
    }
    dict set tap_uses [$best getName] 1
    set chain [expr {max(0, int(round(($need - $best_arrival) / $stage_delay)))}]
    puts [format "clock balance: late branch %s moves to %s, %.1f ps earlier, chain %d" \
      $name [$best getName] [expr {$input_arrival - $best_arrival}] $chain]
    lappend moves [list $iterm $best $chain]
  }
  return $moves
}
