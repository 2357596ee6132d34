# ============================================================================
# eco_common.tcl : extraction and edit rounds of the ECO stages
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set ::clock_tree_built 1

# The kit's extraction rules have a single corner, which serves both
# timing corners.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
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
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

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
