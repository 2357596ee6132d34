# ============================================================================
# global_route_clock.tcl : clock balance on global route parasitics
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1
load_stage 5_1_global_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db    [ord::get_db]
file delete {*}[glob -nocomplain $build_dir/5_1_clock_*.rpt]

estimate_parasitics -global_routing
report_stage 5_1_clock_before

# ----------------------------------------------------------------------------
# Clock balance on routed clock wires
# ----------------------------------------------------------------------------
# The tree stage balanced the branches on placement estimates, which the
# routed clock of run layout_r2 did not follow (a leaf net of 31 fF grew to
# 75 fF). Each branch's delay chain, and each macro's, is set once more on
# the global route's parasitics, and the changed nets are routed again.
# A macro's clock buffer drives one or two 25 fF pins. As a BUFx4 its
# slew at the typical corner was estimated at about 100 ps, over the 60 ps
# that sign-off allows at clock pins, so it becomes a BUFx12.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    $inst swapMaster [$db findMaster BUFx12_ASAP7_75t_L]
  }
}

# The tree builder leaves some registers on upper tree nets. The router
# takes a net with a register for a leaf and gives it the signal layers,
# so in run layout_r3 such a net ran on M2 and M3 for 100 um and brought
# a BIST register of bank pair 1 in 366 ps after its driver. Each such
# register moves to the nearest leaf buffer's net within 40 um in its own
# clock region.
set branch_registers {}
lassign [clock_branches] taps branches
set leaf_nets {}
dict for {name branch} $branches {
  lassign $branch inst pin registers
  if {$pin ne "A"} continue
  lassign [$inst getLocation] x y
  lappend leaf_nets [list [[$inst findITerm Y] getNet] $x $y]
}
set moved_registers 0
foreach tap $taps {
  set net [lindex $tap 0]
  foreach iterm [$net getITerms] {
    set register [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match SDF* [[$register getMaster] getName]]} continue
    lassign [$register getLocation] rx ry
    set best ""
    set best_distance 40000
    foreach leaf $leaf_nets {
      lassign $leaf leaf_net x y
      if {[clock_region $x $y] ne [clock_region $rx $ry]} continue
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf_net
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    incr moved_registers
  }
}
puts "global route clock: $moved_registers registers moved from upper tree nets to leaf nets"
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_clock_macro.rpt
estimate_parasitics -global_routing

# The branches are brought to the lowest target that delay alone meets
# for FLOW_CLOCK_REACH of them (0.95 by default), read once on the first
# round's parasitics and kept, so that the rounds do not chase a rising
# median. The few branches above it stay late and are listed.
clock_wire_report 15
set branch_registers {}
init_balance_index
set congestion_report ""
set clock_reach [expr {[info exists ::env(FLOW_CLOCK_REACH)] ? $::env(FLOW_CLOCK_REACH) : 0.95}]
set stage_delay [chain_stage_delay arrival_max_rise 18.0]
set clock_target [reach_target $clock_reach $stage_delay]
puts [format "global route clock: target %.1f ps reached by delay for %.0f%% of branches" $clock_target [expr {100 * $clock_reach}]]
# A branch that is late even without its chain is moved to an earlier
# upper tree net within 60 um in the first two rounds. In run layout_r5
# the 15 such branches arrived up to 200 ps late: their upper tree
# crossed the column of low banks (x 57 to 91 um) three times, and each
# crossing took about 200 ps on the global route's parasitics.
for {set round 1} {$round <= 4} {incr round} {
  set stage_delay [chain_stage_delay arrival_max_rise 18.0]
  set changes [concat \
    [balance_chain_changes 15.0 $stage_delay $clock_target] \
    [macro_chain_changes 40.0 110.0 95.0]]
  set moves {}
  if {$round <= 2} { set moves [late_branch_moves $clock_target 15.0 $stage_delay 60.0] }
  puts "global route clock round $round: [llength $changes] chains changed, [llength $moves] branches moved"
  if {![llength $changes] && ![llength $moves]} break
  global_route -start_incremental
  set moved {}
  foreach move $moves {
    lassign $move iterm tap_net wanted
    rebuild_chain $iterm $tap_net $wanted
    dict set moved $iterm 1
  }
  foreach change $changes {
    lassign $change iterm wanted
    if {[dict exists $moved $iterm]} continue
    rebuild_chain $iterm "" $wanted
  }
  detailed_placement
  set congestion_report $build_dir/5_1_clock_round_$round.rpt
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
}

# A macro lead that no whole chain stage can bring inside its window gets
# the finer trim of macro_vt_trims, which changes no wire.
puts "global route clock: [macro_vt_trims 40.0 110.0 {estimate_parasitics -global_routing}] macro clock stages swapped to regular Vt"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# The SPEF of the global route's parasitics lets the clock tree check
# judge the balanced tree before repair and detailed routing.
estimate_parasitics -global_routing -spef_file $build_dir/5_1_clock.spef
report_stage 5_1_clock
write_db $build_dir/5_1_clock.odb
