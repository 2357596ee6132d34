# ============================================================================
# eco1_edit.tcl : ECO 1 cones copied into release 1.2's database
# ============================================================================
source [file join [file dirname [info script]] .. .. flow eco_common.tcl]

set start_dir $::env(FLOW_ECO1_START)
read_db $start_dir/6_final.odb
design_settings
set_propagated_clock [all_clocks]
read_spef -corner slow $start_dir/6_final.spef
read_spef -corner fast $start_dir/6_final.spef
set block [ord::get_db_block]
set db    [ord::get_db]
report_stage 5_3_eco1_before

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------
set handle [open $build_dir/eco1_cones.txt]
set removed {}
set sinks   {}
set cells   {}
set pins    {}
set nets    {}
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    removed { lappend removed [lrange $fields 1 2] }
    sink    { lappend sinks [lrange $fields 1 3] }
    cell    { dict set cells [lindex $fields 1] [lindex $fields 2] }
    pin     { lappend pins [lrange $fields 1 3] }
    net     { dict set nets [lindex $fields 1] [lrange $fields 2 end] }
    default { error "eco1 edit: unparsed line in eco1_cones.txt: $line" }
  }
}
close $handle
puts "eco1 edit: [llength $sinks] changed sinks, [llength $removed] removed registers, [dict size $cells] cone cells"

# Registers by name without Yosys's type suffix
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF|ICG|fake)} [[$inst getMaster] getName]]} continue
  regsub -all {\\} [$inst getName] "" name
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  if {[dict exists $registers $name]} { error "eco1 edit: two registers named $name" }
  dict set registers $name $inst
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "eco1 edit: no register $name in the database" }
  return [dict get $registers $name]
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|TIE)} [$master getName]]}]
}

# A net that lost a load: its driver goes when nothing else reads it, and
# so on back through the old cone. Every net on the way loses its wire.
proc sweep {net} {
  global swept
  if {$net eq "NULL"} return
  lappend ::balance_touched [$net getName]
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {[is_sequential $driver]} return
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  dict set swept [$driver getName] [[$driver getMaster] getName]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  foreach input [lsort -unique $inputs] { sweep $input }
}

# A load on the scan path: a scan input, or a hold buffer that feeds only
# scan inputs and such buffers
proc scan_path_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} { return 1 }
  if {![regexp {^(BUF|HB)} $master]} { return 0 }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  set loads 0
  foreach other [[$output getNet] getITerms] {
    if {![$other isInputSignal]} continue
    if {![scan_path_only $other]} { return 0 }
    incr loads
  }
  return [expr {$loads > 0}]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [eco_fillers]} continue
  lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set swept {}
set added {}
set scan_bypass {}

set edits {
  # New nets and cells, named after the cone file
  set db_nets {}
  dict for {id spec} $nets {
    lassign $spec kind name pin
    switch -- $kind {
      new  { dict set db_nets $id [odb::dbNet_create $block eco1_net_$id] }
      leaf {
        set iterm [[register $name] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco1 edit: $name/$pin has no net" }
        dict set db_nets $id [$iterm getNet]
      }
      default { error "eco1 edit: cone leaf of kind $kind is not handled" }
    }
  }
  dict for {id master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco1 edit: no master $master_name" }
    set inst [odb::dbInst_create $block $master eco1_cell_$id]
    lappend added $inst
  }
  foreach entry $pins {
    lassign $entry id pin net_id
    set iterm [[$block findInst eco1_cell_$id] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1 edit: eco1_cell_$id has no pin $pin" }
    $iterm connect [dict get $db_nets $net_id]
  }

  # Changed registers take their new cones
  foreach entry $sinks {
    lassign $entry name pin net_id
    set iterm [[register $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $db_nets $net_id]
    sweep $old
  }

  # Removed registers: their loads read the constant, and the scan chain
  # closes over them from their scan input.
  set tie_count 0
  foreach entry $removed {
    lassign $entry name value
    set inst [register $name]
    set output [$inst findITerm QN]
    set scan_in [[$inst findITerm SI] getNet]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set tie ""
    foreach iterm $loads {
      set load [$iterm getInst]
      set net [$iterm getNet]
      $iterm disconnect
      if {[scan_path_only $iterm]} {
        $iterm connect $scan_in
        dict set scan_bypass $name [$load getName]
        continue
      }
      if {$tie eq ""} {
        set tie_master [expr {$value ? "TIELOx1_ASAP7_75t_R" : "TIEHIx1_ASAP7_75t_R"}]
        set tie [odb::dbInst_create $block [$db findMaster $tie_master] eco1_tie_[incr tie_count]]
        set tie_net [odb::dbNet_create $block eco1_tie_net_$tie_count]
        [$tie findITerm [expr {$value ? "L" : "H"}]] connect $tie_net
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        lappend added $tie
      }
      $iterm connect $tie_net
    }
    if {![dict exists $scan_bypass $name]} { error "eco1 edit: $name has no scan successor" }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend inputs [$iterm getNet] }
    }
    dict set swept [$inst getName] [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] { sweep $net }
  }

  # New cells start at the mean of the placed cells on their nets, spread
  # through the cone over a few passes, and are then legalised.
  set places {}
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set name [$neighbour getName]
          if {[string match eco1_* $name]} {
            if {![dict exists $places $name]} continue
            lassign [dict get $places $name] x y
          } else {
            lassign [$neighbour getLocation] x y
          }
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
  }
  foreach inst $added {
    if {![dict exists $places [$inst getName]]} { error "eco1 edit: no place for [$inst getName]" }
    $inst setLocation {*}[dict get $places [$inst getName]]
    $inst setPlacementStatus PLACED
  }
}
eco_edit eco1 $edits

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The fill of release 1.2 came from the same command, so every gap that the
# ECO left alone gets back the same cells under the same names.
filler_placement [eco_fillers]
global_connect
check_placement -verbose
set kept 0
set fill_before {}
foreach entry $fillers {
  lassign $entry name master_name x y
  dict set fill_before $name [list $master_name $x $y]
}
set fill_added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ni [eco_fillers]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $fill_before $name] && [dict get $fill_before $name] eq $now} {
    incr kept
    dict unset fill_before $name
  } else {
    lappend fill_added $name
  }
}
puts "eco1 edit: [llength $fillers] fill cells before, $kept in place, [dict size $fill_before] removed, [llength $fill_added] added"

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
set record [open $build_dir/eco1_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $record "added [$inst getName] [[$inst getMaster] getName] $x $y"
}
dict for {name master} $swept {
  puts $record "removed $name $master"
}
dict for {name entry} $fill_before {
  puts $record "fill_removed $name [lindex $entry 0]"
}
foreach name $fill_added {
  puts $record "fill_added $name [[[$block findInst $name] getMaster] getName]"
}
close $record
puts "eco1 edit: [llength $added] cells added, [dict size $swept] removed"

# Scan chains without the removed registers
set handle [open $start_dir/scan_chains.tsv]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set out [open $build_dir/scan_chains.tsv w]
puts $out [lindex $lines 0]
set position {}
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] chain clock index instance
  regsub -all {\\} $instance "" plain
  regsub {\$_[A-Z0-9_]+_$} $plain "" name
  if {[lsearch -exact -index 0 $removed $name] >= 0} continue
  dict incr position $chain
  puts $out [join [list $chain $clock [dict get $position $chain] $instance] \t]
}
close $out

write_db $build_dir/5_3_eco_eco1_edit.odb
