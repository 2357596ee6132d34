# ============================================================================
# eco_swap.tcl : threshold voltage ECO on the routed database
# ============================================================================
# This stage follows the ECO's routed rounds (eco_clock to
# eco_route_repair), or the routed database alone where ECO_STEPS leaves
# them out (FLOW_ECO_INPUT names the database). It changes no wire: it
# only swaps cells between the threshold voltage flavours of the same
# layout (SLVT, LVT, RVT), so the routed wires, the extraction and the GDS
# geometry stay valid.
#   1. Early clock branches take slower (RVT) delay chain stages.
#   2. Late clock branches take faster (SLVT) gates and tree buffers.
#   3. A register file's fast clock lead under its floor takes faster
#      stages in its clock path while its slow lead keeps its bound.
#   4. Setup repair with threshold voltage swaps only.
# The stage fails if any cell was added, removed or given another layout.
source [file join [file dirname [info script]] eco_common.tcl]
set eco_input [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "5_route"}]
load_stage $eco_input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]

extract_routed $build_dir/$eco_input.odb $build_dir/5_3_eco.spef
report_stage 5_3_eco_before

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# Flavours from the fastest to the slowest, and the next one in a direction
set flavours {SL L R}
proc next_flavour {master step} {
  global flavours db
  if {![regexp {^(\w+_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} { return "" }
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} { return "" }
  set next $stem[lindex $flavours $index]
  if {[$db findMaster $next] eq "NULL"} { return "" }
  return $next
}

# Delay chain stages above a branch input, and clock cells below it
proc chain_stages {iterm} {
  set stages {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_delay_buffer $driver]} break
    lappend stages $driver
    set net [[$driver findITerm A] getNet]
  }
  return $stages
}
proc subtree_cells {inst} {
  set cells   [list $inst]
  set pending [list $inst]
  while {[llength $pending]} {
    set cell    [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set below [$load getInst]
        if {[string match BUF* [[$below getMaster] getName]]} {
          lappend cells $below
          lappend pending $below
        }
      }
    }
  }
  return $cells
}

# ----------------------------------------------------------------------------
# 1 and 2. Clock branches
# ----------------------------------------------------------------------------
# Each branch whose median register arrival at the slow corner lies more
# than window ps before the median of all clk registers takes slower
# stages, its chain first and then its gate and tree, one at a time while
# that helps; each that lies more than window ps after it takes faster
# cells in its gate and tree, the first stage first.
proc branch_vt_trims {window} {
  global branch_registers
  set branch_registers {}
  lassign [clock_branches] taps branches
  set target [register_median * arrival_max_rise]
  set swapped 0
  dict for {name branch} $branches {
    lassign $branch inst pin registers
    set median [median_arrival $registers]
    if {$median < $target - $window} {
      set step 1
      set stages [concat [chain_stages [$inst findITerm $pin]] [subtree_cells $inst]]
    } elseif {$median > $target + $window} {
      set step -1
      set stages [subtree_cells $inst]
    } else {
      continue
    }
    set before $median
    set count 0
    foreach stage $stages {
      set master [[$stage getMaster] getName]
      set next [next_flavour $master $step]
      if {$next eq ""} continue
      replace_cell [$stage getName] $next
      set trial [median_arrival $registers]
      if {abs($trial - $target) >= abs($median - $target)} {
        replace_cell [$stage getName] $master
        continue
      }
      set median $trial
      incr count
      if {abs($median - $target) <= $window} break
    }
    puts [format "branch trim %-50s %7.1f -> %7.1f ps (median %.1f), %d of %d stages %s" \
      $name $before $median $target $count [llength $stages] [expr {$step > 0 ? "slower" : "faster"}]]
    incr swapped $count
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# 3. Register file fast lead
# ----------------------------------------------------------------------------
# macro_vt_trims takes faster stages only where no chain stage is left,
# since the routed rounds remove whole stages first. Here every stage of
# the macro's clock path (its clock buffer and chain) may take a faster
# flavour, the one that raises the fast lead most while the slow lead keeps
# its bound.
proc macro_fast_trims {fast_min slow_max} {
  global block
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match macro_clock_buffer_* [$inst getName]]} continue
    set macro ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { set macro [[$iterm getInst] getName] }
    }
    if {$macro eq ""} continue
    set pattern [reference_pattern $macro]
    set leads   [macro_leads $macro $pattern]
    if {[lindex $leads 0] >= $fast_min} continue
    set stages [concat [list $inst] [chain_stages [$inst findITerm A]]]
    set count 0
    while {[lindex $leads 0] < $fast_min} {
      set best ""
      foreach stage $stages {
        set master [[$stage getMaster] getName]
        set next [next_flavour $master -1]
        if {$next eq ""} continue
        replace_cell [$stage getName] $next
        set trial [macro_leads $macro $pattern]
        replace_cell [$stage getName] $master
        if {[lindex $trial 1] > $slow_max} continue
        if {$best eq "" || [lindex $trial 0] > [lindex $best 2 0]} { set best [list $stage $next $trial] }
      }
      if {$best eq ""} break
      lassign $best stage next leads
      replace_cell [$stage getName] $next
      incr count
    }
    puts [format "macro fast trim %-44s fast %6.1f slow %6.1f, %d of %d stages faster" \
      $macro [lindex $leads 0] [lindex $leads 1] $count [llength $stages]]
    incr swapped $count
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# 4. Setup
# ----------------------------------------------------------------------------
# repair_timing -sequence vt_swap crashed on this database (signal 11 in
# the global router's callback on the first swap, since no global route is
# loaded), so the swaps are made here: each round takes the failing paths
# at the slow corner, one per endpoint, with scan_enable held at 0 as in
# the functional mode, and gives every cell on them its next faster
# flavour, until none fails or a round changes nothing.
proc setup_vt_swaps {rounds} {
  set swapped 0
  set_case_analysis 0 [get_ports scan_enable]
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} break
    set cells {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {$cell ne ""} { dict set cells [get_full_name $cell] 1 }
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      set master [get_property [get_cells $name] ref_name]
      set next [next_flavour $master -1]
      if {$next eq ""} continue
      replace_cell $name $next
      incr count
    }
    puts [format "setup swaps: round %d, %d failing endpoints, worst %.1f ps, %d cells faster" \
      $round [llength $ends] [worst_slack -max] $count]
    incr swapped $count
    if {!$count} break
  }
  unset_case_analysis [get_ports scan_enable]
  return $swapped
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------
# On layout_r10 extracted, 29 input pins were over the slow corner's
# 320 ps slew limit (worst 336.4 ps). The driver of each such pin's net
# takes its next faster flavour, for a few rounds.
proc slew_vt_swaps {rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    tee -quiet -variable report { report_check_types -max_slew -violators -digits 1 }
    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $report] {
      foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {$cell ne ""} { dict set drivers [get_full_name $cell] 1 }
      }
    }
    set count 0
    foreach name [dict keys $drivers] {
      set next [next_flavour [get_property [get_cells $name] ref_name] -1]
      if {$next eq ""} continue
      replace_cell $name $next
      incr count
    }
    puts [format "slew swaps: round %d, %d drivers, %d faster, %d slew violations left" \
      $round [dict size $drivers] $count [sta::max_slew_violation_count]]
    incr swapped $count
    if {!$count} break
  }
  return $swapped
}

# ----------------------------------------------------------------------------
# 5. Hold
# ----------------------------------------------------------------------------
# Each round takes the hold-failing paths at both corners, one per
# endpoint, with scan_enable free so that scan links count, and gives
# each cell on them but the capturing register (the launching register
# too) its next slower flavour where the setup slack at each of the cell's
# outputs is at least margin ps. A round that leaves a setup failure with
# scan_enable at 0 undoes its swaps on the failing paths.
proc hold_vt_swaps {rounds margin} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
    if {![llength $ends]} break
    set cells {}
    foreach end $ends {
      set points [get_property $end points]
      foreach point [lrange $points 0 end-1] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {$cell ne ""} { dict set cells [get_full_name $cell] 1 }
      }
      set capture [get_cells -of_objects [get_property [lindex $points end] pin]]
      if {$capture ne ""} { dict unset cells [get_full_name $capture] }
    }
    set changed {}
    foreach name [dict keys $cells] {
      set cell   [get_cells $name]
      set master [get_property $cell ref_name]
      set next [next_flavour $master 1]
      if {$next eq ""} continue
      set slack 1e30
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack ne "INF"} { set slack [expr {min($slack, $pin_slack)}] }
      }
      if {$slack < $margin} continue
      replace_cell $name $next
      dict set changed $name $master
    }
    set_case_analysis 0 [get_ports scan_enable]
    set undone 0
    foreach end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {![dict exists $changed $name]} continue
        replace_cell $name [dict get $changed $name]
        dict unset changed $name
        incr undone
      }
    }
    set setup [worst_slack -max]
    unset_case_analysis [get_ports scan_enable]
    puts [format "hold swaps: round %d, %d failing endpoints, %d cells slower, %d undone, hold %.1f ps, setup %.1f ps" \
      $round [llength $ends] [dict size $changed] $undone [worst_slack -min] $setup]
    incr swapped [dict size $changed]
    if {![dict size $changed]} break
  }
  return $swapped
}

set skip [expr {[info exists ::env(FLOW_ECO_SKIP)] && $::env(FLOW_ECO_SKIP)}]
if {!$skip} {
  puts "eco swap: [branch_vt_trims 30.0] clock branch stages swapped"
  puts "eco swap: [macro_vt_trims 40.0 110.0] macro clock stages swapped slower"
  puts "eco swap: [macro_fast_trims 40.0 110.0] macro clock stages swapped faster"

  puts "eco swap: [slew_vt_swaps 4] drivers swapped faster for slew"
  puts "eco swap: [setup_vt_swaps 10] data path cells swapped faster"
  puts "eco swap: [hold_vt_swaps 4 20.0] data path cells swapped slower"
}

# ----------------------------------------------------------------------------
# Only flavour swaps
# ----------------------------------------------------------------------------
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { error "eco swap: cell $name was added" }
  set was [dict get $masters $name]
  set now [[$inst getMaster] getName]
  dict unset masters $name
  if {$was eq $now} continue
  regsub {_(SL|L|R)$} $was {} was_stem
  regsub {_(SL|L|R)$} $now {} now_stem
  if {$was_stem ne $now_stem} { error "eco swap: $name went from $was to $now" }
  incr swaps
}
if {[dict size $masters]} { error "eco swap: [dict size $masters] cells were removed" }
puts "eco swap: $swaps cells changed flavour, no cell added, removed or resized"
report_stage 5_3_eco

# The swaps go to a list, which eco_swap_apply.tcl applies to the routed
# database in a session of its own and checks once more. (Before the
# extraction had a session of its own, it rewrote this session's wires,
# and KLayout joined four short path ends of their DEF.)
set list [open $build_dir/5_3_eco_swaps.txt w]
foreach inst [$block getInsts] {
  puts $list "[$inst getName] [[$inst getMaster] getName]"
}
close $list
