# ============================================================================
# check_supply_wires.tcl : M1 to M7 supply wiring against its start
# ============================================================================
# Environment: CHECK_DB (the database to check, an .odb or a .def) and
# CHECK_START (the start database, an .odb). Every box of the VDD and VSS
# special wiring on M1 to M7 and on the cuts V0 to V6 must be in both, with
# the same net, layer, shape type, rectangle and via. M8, M9, V7 and V8
# hold only supply and are compared by the sign-off command's [frozen]
# table, so they are counted here and not compared. Exits with 1 on any
# difference or if the check cannot run.
source [file join [file dirname [info script]] read_layout.tcl]

set supply_nets    {VDD VSS}
set checked_layers {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
set frozen_layers  {V7 M8 V8 M9}
set listed         20

proc cannot_run {message} {
  puts "FAIL supply wiring: $message"
  exit 1
}

foreach variable {CHECK_DB CHECK_START} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot_run "$variable is not set"
  }
}
set database $::env(CHECK_DB)
set start    $::env(CHECK_START)

# ----------------------------------------------------------------------------
# Both layouts
# ----------------------------------------------------------------------------
# Databases are read with odb itself, which reports a damaged file where
# read_db crashes on it.
proc read_block {path label} {
  if {![file readable $path]} {
    cannot_run "no $label $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    cannot_run "$label $path does not read: $message"
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    cannot_run "no design in $path"
  }
  return [[$db getChip] getBlock]
}

if {[file extension $start] ne ".odb"} {
  cannot_run "start $start is not an .odb"
}
set start_block [read_block $start "start database"]
if {[file extension $database] eq ".odb"} {
  set final_block [read_block $database layout]
} else {
  if {[catch {read_layout $database} message]} {
    cannot_run $message
  }
  set final_block [ord::get_db_block]
}
if {[$start_block getDbUnitsPerMicron] != [$final_block getDbUnitsPerMicron]} {
  cannot_run "$start and $database use different database units"
}
set dbu [$final_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply boxes of one layout
# ----------------------------------------------------------------------------
# A via is filed under its cut layer. Each key holds the net, the layer,
# the shape type and the rectangle, and a via's key also its name and
# origin. A multiset keeps boxes that are drawn twice.
proc cut_layer {via} {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      return [$layer getName]
    }
  }
  return ""
}

proc micron {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc supply_boxes {block label} {
  set boxes {}
  set others {}
  set cut_of {}
  foreach name $::supply_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      cannot_run "$label has no net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rect [list [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set via_name [$via getName]
          if {![dict exists $cut_of $via_name]} {
            dict set cut_of $via_name [cut_layer $via]
          }
          set layer [dict get $cut_of $via_name]
          lassign [$box getViaXY] x y
          set shape "via $via_name at [micron $x] [micron $y]"
        } else {
          set layer [[$box getTechLayer] getName]
          set shape wire
        }
        if {$layer in $::checked_layers} {
          dict incr boxes [list $name $layer [$box getWireShapeType] $shape $rect]
        } else {
          dict incr others $layer
        }
      }
    }
  }
  if {![dict size $boxes]} {
    cannot_run "$label has no VDD or VSS special wiring on M1 to M7"
  }
  return [list $boxes $others]
}

lassign [supply_boxes $start_block "start $start"] start_boxes start_others
lassign [supply_boxes $final_block $database] final_boxes final_others

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------
# A missing box and an extra box of the same net, layer, shape and size
# are reported as one moved box.
proc box_size {key} {
  lassign [lindex $key 4] x0 y0 x1 y1
  return [format "%.3f %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

proc box_kind {key} {
  lassign $key net layer type shape
  return [list $net $layer $type [lrange $shape 0 1] [box_size $key]]
}

set missing {}
set extra   {}
dict for {key count} $start_boxes {
  set found [expr {[dict exists $final_boxes $key] ? [dict get $final_boxes $key] : 0}]
  for {set i $found} {$i < $count} {incr i} { lappend missing $key }
}
dict for {key count} $final_boxes {
  set found [expr {[dict exists $start_boxes $key] ? [dict get $start_boxes $key] : 0}]
  for {set i $found} {$i < $count} {incr i} { lappend extra $key }
}

set extra_by_kind {}
foreach key $extra {
  dict lappend extra_by_kind [box_kind $key] $key
}
set moved {}
set unmatched {}
foreach key $missing {
  set kind [box_kind $key]
  if {[dict exists $extra_by_kind $kind] && [llength [dict get $extra_by_kind $kind]]} {
    set keys [dict get $extra_by_kind $kind]
    lappend moved [list $key [lindex $keys 0]]
    dict set extra_by_kind $kind [lrange $keys 1 end]
  } else {
    lappend unmatched $key
  }
}
set missing $unmatched
set extra {}
dict for {kind keys} $extra_by_kind {
  lappend extra {*}$keys
}

# ----------------------------------------------------------------------------
# Counts per layer
# ----------------------------------------------------------------------------
proc layer_counts {boxes} {
  set counts {}
  dict for {key count} $boxes {
    dict incr counts [lindex $key 1] $count
  }
  return $counts
}

proc count_of {counts layer} {
  return [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
}

set start_counts [layer_counts $start_boxes]
set final_counts [layer_counts $final_boxes]
set change_counts {}
foreach pair $moved { dict incr change_counts "moved [lindex $pair 0 1]" }
foreach key $missing { dict incr change_counts "missing [lindex $key 1]" }
foreach key $extra { dict incr change_counts "extra [lindex $key 1]" }

puts [format "%-10s %s" database $database]
puts [format "%-10s %s" start $start]
puts [format "%-6s %10s %10s %8s %8s %8s" layer start final missing extra moved]
set total_start 0
set total_final 0
set changed_layers {}
foreach layer $checked_layers {
  set in_start [count_of $start_counts $layer]
  set in_final [count_of $final_counts $layer]
  if {!$in_start && !$in_final} continue
  set row {}
  foreach change {missing extra moved} {
    lappend row [count_of $change_counts "$change $layer"]
  }
  puts [format "%-6s %10d %10d %8d %8d %8d" $layer $in_start $in_final {*}$row]
  incr total_start $in_start
  incr total_final $in_final
  if {[tcl::mathop::+ {*}$row]} { lappend changed_layers $layer }
}
puts [format "%-6s %10d %10d %8d %8d %8d" all $total_start $total_final \
  [llength $missing] [llength $extra] [llength $moved]]
set left {}
foreach layer $frozen_layers {
  lappend left "$layer [count_of $start_others $layer]/[count_of $final_others $layer]"
}
puts "not compared here (the \[frozen\] table's layers, start/final boxes): [join $left {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
proc describe {key} {
  lassign $key net layer type shape rect
  return "$net $layer $type $shape ([join $rect { }])"
}

set shown 0
foreach pair $moved {
  if {[incr shown] > $listed} break
  lassign $pair from to
  puts "moved   [describe $from] to ([join [lindex $to 4] { }])"
}
foreach key $missing {
  if {[incr shown] > $listed} break
  puts "missing [describe $key]"
}
foreach key $extra {
  if {[incr shown] > $listed} break
  puts "extra   [describe $key]"
}
set changes [expr {[llength $moved] + [llength $missing] + [llength $extra]}]
if {$changes > $listed} {
  puts "... [expr {$changes - $listed}] more"
}

foreach layer $changed_layers {
  puts [format "FAIL supply wiring %s: %d moved, %d missing, %d extra" $layer \
    [count_of $change_counts "moved $layer"] [count_of $change_counts "missing $layer"] \
    [count_of $change_counts "extra $layer"]]
}
if {$changes} {
  puts "FAIL supply wiring: $changes of $total_start VDD and VSS boxes on M1 to M7 differ from [file tail $start]"
  exit 1
}
puts "PASS supply wiring: $total_final VDD and VSS boxes on M1 to M7 as in [file tail $start]"
exit 0
