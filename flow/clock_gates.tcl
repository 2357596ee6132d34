# ============================================================================
# clock_gates.tcl : clock gates cloned and placed at their registers
# ============================================================================
# Sourced by the clock tree stage before the tree is built, with block and
# db set. The placer leaves a clock gate near its enable logic, up to
# 146 um from the median of its registers (run layout_r2), and one gate's
# registers can span 160 um. The tree above the gate then needs a long
# leaf net, and the tree below it long wires. Each gate's registers are
# split first by clock region, so no gate's net crosses the bank column,
# and then by halving the longer side of their bounding box until a group
# holds at most clock_group_size registers within clock_group_span um
# (half perimeter). Every group beyond the first gets a clone of the gate
# with the same clock, enable and test enable, and each gate stands at its
# group's centre.
set clock_group_size [expr {[info exists ::env(FLOW_CLOCK_GROUP_SIZE)] ? $::env(FLOW_CLOCK_GROUP_SIZE) : 128}]
set clock_group_span [expr {[info exists ::env(FLOW_CLOCK_GROUP_SPAN)] ? $::env(FLOW_CLOCK_GROUP_SPAN) : 60.0}]

proc split_group {sinks} {
  global clock_group_size clock_group_span
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count  [llength $sinks]
  if {$count <= 8 || ($count <= $clock_group_size && ($width + $height) / 1000.0 <= $clock_group_span)} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half   [expr {$count / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_group [lrange $sorted $half end]]]
}

proc group_centre {sinks} {
  set sx 0
  set sy 0
  foreach sink $sinks {
    lassign $sink iterm x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]]
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend clock_gates $inst }
}

# The RTL's ICGx1 took 90 ps from its clock to 32 registers at the slow
# corner in a trial, so gates and clones drive with the x4 LVT cell.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set clone_count 0
set record [open $build_dir/clock_gates.txt w]
puts $record [format "%-56s %8s %7s %12s" gate registers groups moved_um]
foreach gate $clock_gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {![llength $sinks]} continue
  set by_region {}
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend by_region [clock_region $x $y] $sink
  }
  set groups {}
  dict for {region region_sinks} $by_region {
    set groups [concat $groups [split_group $region_sinks]]
  }
  $gate swapMaster $gate_master

  lassign [$gate getLocation] old_x old_y
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set clone $gate
    } else {
      set name  "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    lassign [group_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
  lassign [$gate getLocation] new_x new_y
  puts $record [format "%-56s %8d %7d %12.1f" [$gate getName] [llength $sinks] [llength $groups] \
    [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / 1000.0}]]
}
puts $record "clones added: $clone_count"
close $record
puts "clock gates: [llength $clock_gates] gates, $clone_count clones added"
detailed_placement
