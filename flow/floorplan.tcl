# ============================================================================
# floorplan.tcl : L-shaped die, macros, pins and taps
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef

read_verilog $::env(NETLIST)
link_design sussexite_agg

set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is the L itself: a 1.6:1 bounding box without its northeast
# quarter, so its area is 1.2 times the square of the height. Cells and
# macros fill 54% of it. The height is a multiple of 2.16 um, so that both
# the notch floor and the north edge fall on a row boundary and on the M4
# track grid of the macro pins. The width is a multiple of 0.864 um, so that
# the notch wall falls on the site grid and on the M5 track grid.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}

# The rows stand back from the die edge by two rows in y and eight sites in
# x, so that the supply rails on the row boundaries, which are centred on
# them, stay inside the die. Macros and pins keep to the die edge.
set utilization 0.54
set margin_x    0.432
set margin_y    0.54
set l_area      [expr {($cell_area + $macro_area) / $utilization}]
set height      [expr {sqrt($l_area / 1.2)}]
set band        [expr {2 * $margin_y * 1.6 * $height + 2 * $margin_x * $height}]
set height      [expr {round(sqrt(($l_area + $band) / 1.2) / 2.16) * 2.16}]
set width       [expr {round(1.6 * $height / 0.864) * 0.864}]
set notch_x     [expr {$width / 2}]
set notch_y     [expr {$height / 2}]
set outline     [list 0 0  $width 0  $width $notch_y  $notch_x $notch_y  $notch_x $height  0 $height]
set core        [list $margin_x $margin_y  [expr {$width - $margin_x}] $margin_y \
                   [expr {$width - $margin_x}] [expr {$notch_y - $margin_y}] \
                   [expr {$notch_x - $margin_x}] [expr {$notch_y - $margin_y}] \
                   [expr {$notch_x - $margin_x}] [expr {$height - $margin_y}] \
                   $margin_x [expr {$height - $margin_y}]]

initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $platform_dir/openRoad/make_tracks.tcl
design_settings

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Every macro has its pins on its west edge, so a flipped macro (MY, FN in
# DEF) faces east. Each bank pair is a flipped low bank, a 30 um slice
# channel and an unflipped high bank, 96.5 um in all. Pairs 0 to 2 form the
# bank block, stacked from the north edge against the notch wall, and pair 3
# sits in the southeast corner. Stacked banks stand 0.096 um (two M4 pitches)
# apart: abutting, the M4 pin at the upper bank's foot (rd_out[0], 0.048 um
# above its edge) came within 0.048 um of the lower bank's M4 obstruction,
# where the technology LEF's spacing table asks 0.072 um next to wide metal
# (layout_r7's four remaining detailed route violations). Two pitches keep
# the pins on the M4 track grid and clear the 0.072 um.
proc place_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set bank_width   33.25
set bank_height  46.8
set channel      30.0
set stack_gap    0.096
set pair_width   [expr {2 * $bank_width + $channel}]
set block_x      [expr {$notch_x - $pair_width}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {![regexp {u_slice\\?\[(\d)\\?\].*u_bank_(low|high)} [$inst getName] -> pair half]} {
    error "bank [$inst getName] is not named by pair and half"
  }
  if {$pair < 3} {
    set x [expr {$block_x + ($half eq "low" ? 0 : $bank_width + $channel)}]
    set y [expr {$height - ($pair + 1) * $bank_height - $pair * $stack_gap}]
  } else {
    set x [expr {$width - $pair_width + ($half eq "low" ? 0 : $bank_width + $channel)}]
    set y 0.0
  }
  place_macro $inst $x $y [expr {$half eq "low" ? "MY" : "R0"}]
}

# The register files are flipped against the west edge, stacked from just
# above the contribution pins, on the M4 track grid.
set file_height 28.0
set file_y      [expr {ceil(($notch_y + 16.0) / 0.048) * 0.048}]
foreach name {u_bitmap_file u_state_file} {
  set inst [$block findInst $name.u_macro]
  if {$inst eq "NULL"} { error "register file $name.u_macro not found" }
  place_macro $inst 0.0 $file_y MY
  set file_y [expr {ceil(($file_y + $file_height) / 0.048) * 0.048}]
}

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------
# Rows are cut 2 um clear of every macro, which keeps cells off the pin
# edges. Taps stand every 25 um, inside the kit's 30 um reach.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins go on their interface's edge in bus order, alternating between two
# layers, each on its own layer's track grid. West edge pins use M4 and M6,
# south edge and notch floor pins M5 and M7.
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch  {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set pin_width    {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_length   0.192

proc port_bits {buses} {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {$name eq $bus} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(\w+)\[(\d+)\]$} $name -> base index] && $base eq $bus} {
        lappend bits [list $index $name]
      }
    }
    if {![llength $bits]} { error "no port named $bus" }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  return $names
}

proc place_pin_row {names edge start pitch layers} {
  global track_offset track_pitch pin_width pin_length width height notch_y
  set position $start
  set index 0
  foreach name $names {
    set layer  [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [dict get $track_offset $layer]
    set step   [dict get $track_pitch $layer]
    set track  [expr {$offset + round(($position - $offset) / $step) * $step}]
    set size   [dict get $pin_width $layer]
    switch $edge {
      west  { place_pin -pin_name $name -layer $layer -pin_size [list $pin_length $size] \
                -location [list [expr {$pin_length / 2}] $track] }
      south { place_pin -pin_name $name -layer $layer -pin_size [list $size $pin_length] \
                -location [list $track [expr {$pin_length / 2}]] }
      notch { place_pin -pin_name $name -layer $layer -pin_size [list $size $pin_length] \
                -location [list $track [expr {$notch_y - $pin_length / 2}]] }
    }
    set position [expr {$position + $pitch}]
    incr index
  }
}

# Contribution stream, centred on the west edge
set contribution [port_bits {in_valid in_last in_ready in_job in_slot in_contributor in_data}]
set pitch        0.1
place_pin_row $contribution west [expr {$notch_y - [llength $contribution] * $pitch / 2}] $pitch {M4 M6}

# Result stream, centred on the notch floor
set result [port_bits {out_valid out_ready out_last out_correction out_job out_slot out_count out_bitmap out_data}]
set pitch  0.2
place_pin_row $result notch [expr {3 * $width / 4 - [llength $result] * $pitch / 2}] $pitch {M5 M7}

# South edge, under the bank block: the ring at its west end, then scan and
# test, then the clock and core reset near the middle of the L, then the
# time base.
set pitch 0.4
set ring  [port_bits {ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data}]
place_pin_row $ring south [expr {$block_x + 2.0}] $pitch {M5 M7}
set test  [port_bits {scan_enable test_mode scan_in scan_out}]
place_pin_row $test south [expr {$block_x + 4.0 + [llength $ring] * $pitch}] $pitch {M5 M7}
set clock_x [expr {5 * $width / 12}]
place_pin_row {clk rst_n} south $clock_x 2.0 {M5 M7}
place_pin_row [port_bits {time_base}] south [expr {$clock_x + 6.0}] $pitch {M5 M7}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
set core_area [expr {0.75 * $width * $height - 2 * $margin_y * $width - 2 * $margin_x * $height + 4 * $margin_x * $margin_y}]
set record [open $build_dir/floorplan.txt w]
puts $record [format "%-22s %10.3f um" width $width]
puts $record [format "%-22s %10.3f um" height $height]
puts $record [format "%-22s %10.3f" aspect_ratio [expr {$width / $height}]]
puts $record [format "%-22s %10.1f um2" l_die_area [expr {0.75 * $width * $height}]]
puts $record [format "%-22s %10.1f um2" l_core_area $core_area]
puts $record [format "%-22s %10.1f um2" cell_area $cell_area]
puts $record [format "%-22s %10.1f um2" macro_area $macro_area]
puts $record [format "%-22s %10.2f %%" utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $record [format "%-22s %10d" instances [llength [$block getInsts]]]
close $record
puts [exec cat $build_dir/floorplan.txt]

write_db $build_dir/2_1_floorplan.odb
