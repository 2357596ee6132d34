# ============================================================================
# eco_common.tcl : extraction and edit rounds of the ECO stages
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1

# The kit's extraction rules have a single corner, which serves both
# timing corners. The extraction runs on the stage's database file in a
# session of its own (extract.tcl), since extract_parasitics rewrites the
# wires of the database that it extracts: the ECO rounds of layout_r10
# edited and routed databases that had been extracted in the same session,
# and their detailed route met millions of violations (runs/layout_r9.rst,
# section 11). The session here only reads the SPEF, which leaves its
# database's wires as the router wrote them.
proc extract_routed {db spef} {
  global project_dir
  set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
  set log [file rootname $spef]_extract.log
  file delete -force $spef
  if {[catch {
    exec env FLOW_EXTRACT_DB=$db FLOW_EXTRACT_SPEF=$spef \
      openroad -exit -no_init -threads $threads $project_dir/flow/extract.tcl > $log 2>@1
  } message]} {
    error "extraction of $db failed ($message), see $log"
  }
  if {![file exists $spef]} {
    error "extraction of $db wrote no $spef, see $log"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc eco_fillers {} {
  set fillers {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  return $fillers
}

# ----------------------------------------------------------------------------
# Edit round
# ----------------------------------------------------------------------------
# The edits go between the two halves of an incremental global route. Only
# cells that are added or resized move. Every net whose pins changed or
# moved loses its wires, and the database goes to a route stage of its own:
# in one session with the extracted parasitics of both corners, the
# detailed route of run layout_r5 was killed for memory at 49 GB.
proc eco_edit {name edits} {
  global block build_dir balance_touched
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set balance_touched {}

  remove_fillers
  global_route -start_incremental
  uplevel #0 $edits
  # A cell that the edits moved or resized is legalised with the new ones;
  # only a cell with its old master at its old place is locked. On
  # layout_r11 the lock looked at the place alone, so a buffer that setup
  # repair had sized up in place stayed locked over its neighbour, and the
  # overlap was found only after the detailed route (runs/layout_r11.rst,
  # section 4). The placement is now checked here, before any route.
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] && ![$inst isFixed] &&
        [dict get $before $inst_name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose

  set touched {}
  foreach net_name $balance_touched {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name $net }
  }
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $before $inst_name] &&
        [dict get $before $inst_name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental

  # The route stage reads the guides from the database
  set unguided 0
  dict for {net_name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} { incr unguided }
  }
  puts "eco $name: [dict size $touched] nets to route, $unguided without guides"
  if {$unguided} { error "eco $name: $unguided rerouted nets have no global route guides" }
  write_eco_record $name [dict size $touched]
  write_db $build_dir/5_3_eco_${name}_edit.odb
}

proc write_eco_record {name count} {
  global build_dir
  set record [open $build_dir/5_3_eco_${name}_edit.txt w]
  puts $record "nets_to_route $count"
  close $record
}

# ----------------------------------------------------------------------------
# Far leaves
# ----------------------------------------------------------------------------
# The router gives a net with registers on it the signal layers
# (global_route_clock.tcl), so a leaf buffer that stands far from its
# registers drives them through a resistive M2 and M3 wire. On layout_r10's
# extracted parasitics, the leaf of pair 2's sums gate clone 7 stood 36 um
# from its seven registers, beside its dummy load: 146.7 ps of slew and
# 43.6 ps of wire at the slow corner, the registers 63 ps after the median.
# Each leaf whose latest register arrives more than late ps after the
# median of the clk registers, with its buffer more than distance um from
# its registers' centre, moves there with its dummy loads, unless one of
# its registers lies in a branch whose delay chain changes in the same
# round (chain_changes: {iterm length} pairs), which would correct that
# branch twice. Returns {inst x y} triples; eco_edit legalises the moved
# cells and reroutes their nets.
proc far_leaf_moves {late distance {chain_changes {}}} {
  global block branch_registers
  set median [register_median * arrival_max_rise]
  set chained {}
  foreach change $chain_changes {
    set name [[[lindex $change 0] getInst] getName]
    if {![dict exists $branch_registers $name]} { error "far leaves: branch $name has no register list" }
    foreach pin [dict get $branch_registers $name] { dict set chained [get_full_name $pin] 1 }
  }
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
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
    if {$driver eq "" || $other || ![llength $registers]} continue
    if {![string match BUF* [[$driver getMaster] getName]] || [is_delay_buffer $driver] || [$driver isFixed]} continue
    set latest -1e30
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      set latest [expr {max($latest, [get_property [sta_pin $register CLK] arrival_max_rise])}]
      lassign [$register getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set cx [expr {$sum_x / [llength $registers]}]
    set cy [expr {$sum_y / [llength $registers]}]
    lassign [$driver getLocation] dx dy
    set span [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}]
    if {$latest - $median <= $late || $span <= $distance} continue
    set in_chained 0
    foreach register $registers {
      if {[dict exists $chained [get_full_name [sta_pin $register CLK]]]} { set in_chained 1 }
    }
    if {$in_chained} {
      puts [format "far leaf: %s, %.1f ps after the median, %.1f um away, kept: its branch's chain changes" \
        [$driver getName] [expr {$latest - $median}] $span]
      continue
    }
    puts [format "far leaf: %s, %d registers %.1f ps after the median, moves %.1f um with %d dummy loads" \
      [$driver getName] [llength $registers] [expr {$latest - $median}] $span [llength $dummies]]
    foreach inst [concat [list $driver] $dummies] { lappend moves [list $inst $cx $cy] }
  }
  return $moves
}
