# ============================================================================
# views.tcl : abstract and timing model for the top level
# ============================================================================
# Run once for each corner (FLOW_VIEW_CORNER=slow or fast), in a session of
# its own. With both corners loaded, the fast model takes the slow clock to
# output, which would hide hold misses at the top level.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir    $::env(FLOW_BUILD)
set corner       $::env(FLOW_VIEW_CORNER)
set process      [dict get {slow SS fast FF} $corner]

define_corners $corner
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
suppress_message STA 1212

read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Input slews
# ----------------------------------------------------------------------------
# A first session (FLOW_VIEW_STEP=slews) records the slew that the
# constraints' driving cell gives each input, the clock ports included.
set slew_file $build_dir/6_final_${corner}_input_slews.txt
if {[info exists ::env(FLOW_VIEW_STEP)] && $::env(FLOW_VIEW_STEP) eq "slews"} {
  read_sdc $project_dir/constraints/func.sdc
  read_spef $build_dir/6_final.spef
  report_worst_slack -max
  set handle [open $slew_file w]
  foreach port [all_inputs] {
    puts -nonewline $handle [get_full_name $port]
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      puts -nonewline $handle [format " %.3f" [get_property $port $property]]
    }
    puts $handle ""
  }
  close $handle
  exit
}

# ----------------------------------------------------------------------------
# Constraints for the model
# ----------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc from that
# port, the clock port's included, and the top level adds its own driver
# again. It also takes each output's arrival at the block's set_load and
# then adds the load that the top gives the pin, so the load counts twice.
# Both commands are skipped while the functional constraints are read, as
# set_drive cannot take a driving cell off. The arcs have no input slew
# axis, so each input is given the driving cell's slew from the first
# session, without its delay; at 0 ps the clock trunk's first stage ran
# 5 ps fast.
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {}
read_sdc $project_dir/constraints/func.sdc
rename set_driving_cell {}
rename set_load {}
rename views_set_driving_cell set_driving_cell
rename views_set_load set_load

set handle [open $slew_file]
set slew_ports 0
while {[gets $handle line] >= 0} {
  lassign $line port max_rise max_fall min_rise min_fall
  set_input_transition -max -rise $max_rise [get_ports $port]
  set_input_transition -max -fall $max_fall [get_ports $port]
  set_input_transition -min -rise $min_rise [get_ports $port]
  set_input_transition -min -fall $min_fall [get_ports $port]
  incr slew_ports
}
close $handle
if {$slew_ports != [llength [all_inputs]]} {
  error "views: $slew_file holds $slew_ports inputs, the block has [llength [all_inputs]]"
}

set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

# The model takes its clock to output arcs from the arrivals of the last
# full timing update, which would otherwise be the one made for the port
# budgets before the parasitics were read.
report_worst_slack -max
report_worst_slack -min

set model $build_dir/6_final_$corner.lib
write_timing_model -library_name sussexite_agg_$corner $model

# ----------------------------------------------------------------------------
# Derated check arcs and the early model
# ----------------------------------------------------------------------------
# The writer sets the derates aside, and the top level's derates reach the
# model's delay arcs but never its check arcs. Each input check arc is moved
# by what the derates add to the worst path behind it, found as the change
# of that path's slack and of the port's own arrival. The writer also builds
# each clock to output arc from the latest path alone, so a second model for
# min analysis (read_liberty -min) moves it to the earliest.
proc port_timing {} {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set figures {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach delay {max min} {
      foreach edge {rise fall} {
        set side [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
        foreach path [find_timing_paths $side $port -path_delay $delay] {
          set clock [get_name [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
          set points [get_property $path points]
          set arrival [get_property [lindex $points [expr {$input ? 0 : "end"}]] arrival]
          set slack [get_property $path slack]
          set key [list $name $clock $edge $delay]
          if {![dict exists $figures $key] || $slack < [lindex [dict get $figures $key] 0]} {
            dict set figures $key [list $slack $arrival]
          }
        }
      }
    }
  }
  return $figures
}

# Port timing with and without derates
set derated [port_timing]
unset_timing_derate
set underated [port_timing]

# Both models from the writer's
set handle [open $model]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set late_lines {}
set early_lines {}
foreach line $lines {
  regexp {^\s*pin\("(.+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"(.+)"} $line -> clock
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
  if {![regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
    lappend late_lines $line
    lappend early_lines [regsub {^library \((\w+)\)} $line {library (\1_min)}]
    continue
  }
  set late_shift 0.0
  set early_shift 0.0
  regexp {(rise|fall)} $table edge
  if {[regexp {^(setup|hold)_} $type -> check] && $table in {rise_constraint fall_constraint}} {
    set key [list $pin $clock $edge [dict get {setup max hold min} $check]]
    if {[dict exists $derated $key] && [dict exists $underated $key]} {
      lassign [dict get $derated $key] derated_slack derated_arrival
      lassign [dict get $underated $key] underated_slack underated_arrival
      set port_shift [expr {$check eq "setup" ? $underated_arrival - $derated_arrival : $derated_arrival - $underated_arrival}]
      set late_shift [expr {$underated_slack - $derated_slack + $port_shift}]
      set early_shift $late_shift
    }
  } elseif {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
    set latest [list $pin $clock $edge max]
    set earliest [list $pin $clock $edge min]
    if {[dict exists $underated $latest] && [dict exists $underated $earliest]} {
      set early_shift [expr {[lindex [dict get $underated $earliest] 1] - [lindex [dict get $underated $latest] 1]}]
    }
  }
  lappend late_lines "$head[join [lmap value [split $values ,] { format %.5f [expr {$value + $late_shift}] }] ,]$tail"
  lappend early_lines "$head[join [lmap value [split $values ,] { format %.5f [expr {$value + $early_shift}] }] ,]$tail"
}
set handle [open $model w]
puts $handle [join $late_lines \n]
close $handle
set handle [open $build_dir/6_final_${corner}_min.lib w]
puts $handle [join $early_lines \n]
close $handle

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# One abstract serves both corners.
if {$corner eq "slow"} {
  set abstract $build_dir/6_final.lef
  write_abstract_lef -bloat_occupied_layers $abstract

  # The writer obstructs the whole bounding box on every layer that the block
  # uses, the notch included, which belongs to the traffic manager. Each
  # layer's box is replaced by the die polygon cut into horizontal bands.
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set box      [$block getBBox]
  set points   [[$block getDieAreaPolygon] getPoints]
  set outline  {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend outline [list [expr {[$point getX] - [$box xMin]}] [expr {[$point getY] - [$box yMin]}]]
  }
  if {[lindex $outline 0] ne [lindex $outline end]} {
    lappend outline [lindex $outline 0]
  }

  set bands {}
  set levels [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
  foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set crossings {}
    foreach start [lrange $outline 0 end-1] end [lrange $outline 1 end] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && min($y0, $y1) <= $bottom && max($y0, $y1) >= $top} {
        lappend crossings $x0
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      lappend bands [format "      RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
        [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
    }
  }

  set full_box [format {^\s*RECT\s+0 0 %g %g ;$} [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
  set handle [open $abstract]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set rewritten [list "# Written by flow/views.tcl with write_abstract_lef, obstructions cut to the L-shaped die"]
  set in_obstructions 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^\s*RECT\s} $line]} {
      if {![regexp $full_box $line]} {
        error "views: obstruction '$line' in $abstract is not the bounding box"
      }
      lappend rewritten {*}$bands
      continue
    }
    lappend rewritten $line
  }
  set handle [open $abstract w]
  puts $handle [join $rewritten \n]
  close $handle
}
