# ============================================================================
# cts.tcl : clock trees, early macro clocks and timing repair
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
load_stage 3_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would put the ten macros on a tree of their own with
# about the registers' latency, so they would get no lead. Their clock pins
# are taken off the clock net for the build and hung on the clock
# afterwards, at a point that gives the planned lead.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# In run layout_r5 the tree builder's H-tree points fell on the column of
# low banks, so the upper tree crossed it three times between the root and
# one leaf, about 200 ps each on global route parasitics. The clk sinks are
# therefore split by clock region, and a trunk of BUFx12 repeaters runs
# from a root at the clk pin along the south band and then north to each
# region's sink centroid, where the region's driver stands. The tree
# builder grows one tree from each driver, so the clock crosses the column
# only in the trunk. Repeaters stand at most 75 um apart, so a segment's
# wire delay, which hardly changes with the corner, stays near 15 ps.
set db            [ord::get_db]
set trunk_master  [$db findMaster BUFx12_ASAP7_75t_L]
set trunk_spacing 75000
set trunk_index   0

proc trunk_buffer {source x y} {
  global block trunk_master trunk_index
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$trunk_index]
  set net  [odb::dbNet_create $block clock_trunk_net_$trunk_index]
  incr trunk_index
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set clk_net   [[$block findBTerm clk] getNet]
set clk_box   [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root_x    [$clk_box xMin]
set root_y    [expr {[$clk_box yMax] + 1000}]
set root_net  [trunk_buffer $clk_net $root_x $root_y]
set trunk_nets [list $root_net]

set region_sinks {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal] || [string match clock_trunk_* [[$iterm getInst] getName]]} continue
  dict lappend region_sinks [inst_region [$iterm getInst]] $iterm
}

set region_nets {}
dict for {region sinks} $region_sinks {
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set horizontal [expr {abs($cx - $root_x)}]
  set length     [expr {$horizontal + abs($cy - $root_y)}]
  set stages     [expr {max(1, int(ceil($length / double($trunk_spacing))))}]
  set source     $root_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set distance [expr {$length * $stage / double($stages)}]
    if {$distance <= $horizontal} {
      set x [expr {$root_x + ($cx > $root_x ? $distance : -$distance)}]
      set y $root_y
    } else {
      set x $cx
      set y [expr {$root_y + ($cy > $root_y ? 1 : -1) * ($distance - $horizontal)}]
    }
    set source [trunk_buffer $source $x $y]
    if {$stage < $stages} { lappend trunk_nets $source }
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $source
  }
  lappend region_nets $source
  puts [format "clock trunk: region %s, %d sinks, driver at (%.1f, %.1f) um, %.1f um from the root in %d stages" \
    $region [llength $sinks] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [expr {$length / 1000.0}] $stages]
}
detailed_placement

# The tree builder grows trees only on the nets it is given: the region
# drivers' nets, ring_clk's net and every clock gate's output. Left out in
# run layout_r7, ring_clk's 433 registers hung on its pin's net, 244.7 ps
# apart on global route parasitics.
set tree_nets [list [[[$block findBTerm ring_clk] getNet] getName]]
foreach net $region_nets { lappend tree_nets [$net getName] }
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Clock wires are estimated with the mix of layers that the router gives
# them. It holds only nets without registers to the clock layers, so leaf
# nets run on M2 and M3. Weighted by the clock's global route guides of run
# layout_r3 (M2 and M3 28 mm each, M4 and M5 15 mm each), that is
# 33 ohm/um and 0.173 fF/um. With M5 alone (19 ohm/um) the branches with
# long leaves came out up to 100 ps late on the global route's parasitics.
set_wire_rc -clock -resistance 3.3e-02 -capacitance 1.73e-01
estimate_parasitics -placement

# The builder reports -balance_levels obsolete (CTS-0132), and the trees
# of the regions and the gates are built apart, so the branch balance
# below sets their levels against each other.
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr root_only \
  -repair_clock_nets

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The trunk keeps the tree builder's non-default rule, as its root nets do
set clock_rule [lindex [$block getNonDefaultRules] 0]
if {$clock_rule ne ""} {
  foreach net $trunk_nets { $net setNonDefaultRule $clock_rule }
}
puts "clock trunk: [llength $trunk_nets] trunk nets, rule [expr {$clock_rule eq "" ? "none" : [$clock_rule getName]}]"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder left the clock gates' branches 140 ps apart (medians of
# 404 to 544 ps at the slow corner in run layout_r1) and hung some far
# leaves of the ungated tree on long wires, which repair then split into
# four repeaters (the egress output register, 115 ps late). Every leaf
# buffer and every clock gate is taken as a branch, and each branch's
# register median is brought into a window round a target. An early
# branch gets a chain of delay buffers at its clock input, which adds a
# predictable delay. A late branch first loses its chain, and then is hung
# on an earlier upper tree net near it. Leaf nets are never taps, so no
# branch can feed itself. Moving many branches to distant taps at once did
# not converge, since each new long connection brought repeaters of its
# own.
set balance_window   15.0
set balance_delay    30.0
set balance_distance 150.0
set balance_index    0

set branch_registers {}
# The target is a percentile of the branches' median arrivals. The 90th
# percentile of the registers (run layout_r2) brought most branches up by
# delay alone but raised the insertion delay, and with it the OCV on every
# path. With the clock gates at their groups the branches lie closer, so a
# lower percentile serves, and late branches move to earlier taps.
set target_percentile [expr {[info exists ::env(FLOW_CLOCK_TARGET)] ? $::env(FLOW_CLOCK_TARGET) : 0.75}]
lassign [clock_branches] taps branches
set branch_medians {}
dict for {name branch} $branches {
  lappend branch_medians [median_arrival [lindex $branch 2]]
}
set branch_medians [lsort -real $branch_medians]
set count [llength $branch_medians]
set spread {}
foreach fraction {0.0 0.1 0.25 0.5 0.75 0.9 1.0} {
  lappend spread [format %.0f [lindex $branch_medians [expr {min($count - 1, int($fraction * $count))}]]]
}
puts "branch medians before balance, $count branches, 0/10/25/50/75/90/100%: $spread ps"
set balance_target [lindex $branch_medians [expr {min($count - 1, int($target_percentile * $count))}]]
puts [format "branch balance: target %.1f ps, window %.1f ps" $balance_target $balance_window]

for {set round 1} {$round <= 5} {incr round} {
  lassign [clock_branches] taps branches

  # Arrivals are all read before the first edit, so timing is not updated
  # between the moves of one round.
  set tap_arrival {}
  foreach tap $taps {
    lassign $tap tap_net tap_pin
    dict set tap_arrival $tap_net [get_property $tap_pin arrival_max_rise]
  }
  set moves {}
  set worst 0.0
  dict for {name branch} $branches {
    lassign $branch inst pin registers
    set error [expr {[median_arrival $registers] - $balance_target}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) > $balance_window} {
      lappend moves [list $inst $pin $error [get_property [sta_pin $inst $pin] arrival_max_rise]]
    }
  }

  # A tap takes one moved branch a round, since each new load slows the
  # tap's own registers.
  set tap_uses {}
  set delayed  0
  set moved    0
  foreach move $moves {
    lassign $move inst pin error input_arrival
    set iterm  [$inst findITerm $pin]
    set length [chain_length $iterm]
    set steps  [expr {round(-$error / $balance_delay)}]
    if {$length + $steps >= 0} {
      if {$steps != 0} {
        rebuild_chain $iterm "" [expr {$length + $steps}]
        incr delayed
      }
      continue
    }

    # Still late without its chain: an earlier tap near the branch
    set need [expr {$input_arrival - $error}]
    lassign [$inst getLocation] bx by
    set best      ""
    set best_cost 1e30
    foreach tap $taps {
      lassign $tap tap_net tap_pin x y
      set distance [expr {(abs($x - $bx) + abs($y - $by)) / 1000.0}]
      if {$distance > $balance_distance} continue
      if {[clock_region $x $y] ne [clock_region $bx $by]} continue
      set arrival [expr {[dict get $tap_arrival $tap_net] + 0.2 * $distance}]
      set cost    [expr {abs($need - $arrival)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best      [list $tap_net $arrival]
      }
    }
    if {$best eq ""} continue
    lassign $best tap_net arrival
    if {$arrival > $input_arrival - 2.0 * $balance_window} continue
    if {[dict exists $tap_uses $tap_net]} continue
    dict set tap_uses $tap_net 1
    if {$need - $arrival > $balance_window} {
      set chain [expr {int(($need - $arrival) / $balance_delay + 0.5)}]
    } else {
      set chain 0
    }
    rebuild_chain $iterm $tap_net $chain
    incr moved
  }
  puts [format "branch balance, round %d: %d branches outside, %d delayed, %d moved, worst %.1f ps, stage %.1f ps" \
    $round [llength $moves] $delayed $moved $worst [chain_stage_delay arrival_max_rise 0.0]]
  if {!$delayed && !$moved} break
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 150
  estimate_parasitics -placement
}

# Tree buffers left without loads
set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    incr unloaded
  }
}
puts "branch balance: $unloaded tree buffers without loads removed"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------------------
# The macros are to lead the registers they talk to by at least 40 ps at the
# fast corner and at most 110 ps at the slow corner. The macros' clock to
# output (218 ps, 196 ps early) is the same at both corners, so a lead that
# grows with the tree at the slow corner eats the hold margin of every
# output bit. With a window of 72 ps fast to 200 ps slow, 3,766 of the
# 11,990 hold buffers of the first layout_r2 trial sat behind the banks'
# outputs (read_register and release_sums). A bank's lead is
# measured against its own pair's registers, which sit on gated branches,
# and a register file's against the slot tracker's registers. A macro
# clock root buffer is added beside the clk pin. Each macro gets a clock
# buffer of its own beside its clock pins, fed from that root or from a net
# of the ungated register tree, chosen by its slow arrival and moved round
# by round while the lead is outside its window. A tap with a long wire
# scales less between corners than the register tree does, so both corners
# are measured. Clock wires longer than 150 um get repeaters, the spacing
# below which repair warns that repeaters add delay (RSZ-0065). At 60 um,
# in run layout_r1, four repeaters on one 190 um branch made the egress
# output register 115 ps late.
# Taps are chosen for a slow lead of about 125 ps, so that the fast floor
# holds, and a delay chain at each macro buffer then trims the slow lead
# to its bound. Taps lie a tree level apart (60 to 80 ps), too coarse to
# meet both bounds by the tap alone.
set fast_lead_min  42.0
set slow_lead_max  110.0
set slow_lead_goal 95.0
set tap_lead_goal  125.0
set tap_lead_max   160.0


# Macro clock root
set clk_net  [[$block findBTerm clk] getNet]
set pin_box  [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set root     [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] macro_clock_root]
set root_net [odb::dbNet_create $block macro_clock_root_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $clk_net
[$root findITerm Y] connect $root_net
$root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + 1000}]
$root setPlacementStatus PLACED

# Taps are the upper tree nets, which drive only buffers and clock gates.
# In run layout_r2 macro buffers hung on leaf nets up to 130 um away, which
# the branch balance then took for taps, and routed they arrived 95 ps late.
lassign [clock_branches] macro_taps branches
set tree_nets {}
foreach tap $macro_taps {
  lassign $tap tap_net tap_pin x y
  if {[string match clock_balance_net_* [$tap_net getName]]} continue
  lappend tree_nets [list $tap_net $tap_pin $x $y]
}

# One buffer per macro, at its clock pins
set macro_buffers {}
set index 0
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  if {![dict exists $macro_buffers [$inst getName]]} {
    set pin_box [$iterm getBBox]
    set buffer  [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] macro_clock_buffer_$index]
    set net     [odb::dbNet_create $block macro_clock_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set x [expr {[$inst getOrient] eq "MY" ? [$pin_box xMax] + 1000 : [$pin_box xMin] - 2000}]
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers [$inst getName] [list $buffer $net 0.0]
    incr index
  }
  $iterm connect [lindex [dict get $macro_buffers [$inst getName]] 1]
}
detailed_placement

set reference {}
dict for {name entry} $macro_buffers {
  set pattern [reference_pattern $name]
  dict set reference $name [list [register_median $pattern arrival_min_rise] [register_median $pattern arrival_max_rise]]
}

for {set round 1} {$round <= 5} {incr round} {
  set outside 0
  dict for {name entry} $macro_buffers {
    lassign $entry buffer net extra
    lassign [dict get $reference $name] reference_fast reference_slow
    lassign [$buffer getLocation] bx by
    set need [expr {$reference_slow - $tap_lead_goal - $extra}]
    set best ""
    set best_cost 1e30
    foreach tap $tree_nets {
      lassign $tap tap_net tap_pin x y
      if {[clock_region $x $y] ne [clock_region $bx $by]} continue
      set arrival [get_property $tap_pin arrival_max_rise]
      if {$arrival > $need} continue
      # 1 ps of surplus lead is worth 1 um of clock wire
      set cost [expr {$need - $arrival + (abs($x - $bx) + abs($y - $by)) / 1000.0}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $tap_net
      }
    }
    if {$best eq ""} { set best $root_net }
    [$buffer findITerm A] connect $best
  }
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 150
  estimate_parasitics -placement

  dict for {name entry} $macro_buffers {
    lassign $entry buffer net extra
    lassign [dict get $reference $name] reference_fast reference_slow
    set fast_lead [expr {$reference_fast - [macro_arrival $name arrival_min_rise]}]
    set slow_lead [expr {$reference_slow - [macro_arrival $name arrival_max_rise]}]
    if {$fast_lead < $fast_lead_min} {
      dict set macro_buffers $name [list $buffer $net [expr {$extra + 2.2 * ($fast_lead_min - $fast_lead) + 5.0}]]
      incr outside
    } elseif {$slow_lead > $tap_lead_max} {
      dict set macro_buffers $name [list $buffer $net [expr {$extra - ($slow_lead - $tap_lead_goal)}]]
      incr outside
    }
  }
  puts "macro clocks, round $round: $outside macros outside the tap window"
  if {!$outside} break
}

for {set round 1} {$round <= 3} {incr round} {
  set changes [macro_chain_changes $fast_lead_min $slow_lead_max $slow_lead_goal]
  puts "macro clock chains, round $round: [llength $changes] changed"
  if {![llength $changes]} break
  foreach change $changes {
    lassign $change iterm wanted
    rebuild_chain $iterm "" $wanted
  }
  estimate_parasitics -placement
}
puts "macro clock trims: [macro_vt_trims $fast_lead_min $slow_lead_max {estimate_parasitics -placement}] stages swapped to regular Vt"
detailed_placement
estimate_parasitics -placement

set record [open $build_dir/macro_clocks.txt w]
puts $record [format "%-44s %-6s %10s %10s %12s" instance pin fast_lead slow_lead reference]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"] {
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  lassign [dict get $reference $name] reference_fast reference_slow
  puts $record [format "%-44s %-6s %10.1f %10.1f %12s" $name [get_property $pin lib_pin_name] \
    [expr {$reference_fast - [get_property $pin arrival_min_rise]}] \
    [expr {$reference_slow - [get_property $pin arrival_max_rise]}] [reference_pattern $name]]
}
puts $record [format "register median arrival: fast %.1f ps, slow %.1f ps" \
  [register_median * arrival_min_rise] [register_median * arrival_max_rise]]
close $record
puts [exec cat $build_dir/macro_clocks.txt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The SDC is read again with the tree built, so port budgets count from the
# registers' mean clock arrival.
read_sdc $project_dir/constraints/func.sdc
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 4_cts

write_db $build_dir/4_cts.odb
