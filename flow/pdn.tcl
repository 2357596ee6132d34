# ============================================================================
# pdn.tcl : power grid from the bump array
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
load_stage 2_2_scan_swap

set block [ord::get_db_block]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

set die     [$block getDieArea]
set width   [um [$die xMax]]
set height  [um [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# A 50 um array centred on the bounding box, half a pitch off its centre
# lines, so that no 20 um pad crosses the die edge or the notch edges.
# VDD and VSS alternate in both directions. Bumps over the notch belong to
# the neighbouring block and are left out.
set bump_pitch 50.0
set pad_size   20.0
set columns {}
for {set x [expr {$notch_x - $bump_pitch / 2}]} {$x - $pad_size / 2 >= 0} {set x [expr {$x - $bump_pitch}]} {
  set columns [linsert $columns 0 $x]
}
for {set x [expr {$notch_x + $bump_pitch / 2}]} {$x + $pad_size / 2 <= $width} {set x [expr {$x + $bump_pitch}]} {
  lappend columns $x
}
set rows {}
for {set y [expr {$notch_y - $bump_pitch / 2}]} {$y - $pad_size / 2 >= 0} {set y [expr {$y - $bump_pitch}]} {
  set rows [linsert $rows 0 $y]
}
for {set y [expr {$notch_y + $bump_pitch / 2}]} {$y + $pad_size / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
  lappend rows $y
}

set bumps {}
set first_net [expr {(int(round(([lindex $columns 0] + [lindex $rows 0]) / $bump_pitch)) % 2) ? "VSS" : "VDD"}]
for {set i 0} {$i < [llength $columns]} {incr i} {
  for {set j 0} {$j < [llength $rows]} {incr j} {
    set x [lindex $columns $i]
    set y [lindex $rows $j]
    if {$x > $notch_x && $y > $notch_y} continue
    set net [expr {($i + $j) % 2 ? ($first_net eq "VDD" ? "VSS" : "VDD") : $first_net}]
    lappend bumps [list $net $x $y]
  }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 runs at a quarter of the bump pitch, VDD and VSS 6.25 um apart,
# placed so that every pad covers two straps of each net. M8 runs at twice
# that density. Both are 0.4 ohm a square, so their straps take the LEF's
# largest width. M7 carries the current down to the M5 and M6 mesh, which
# feeds the M1 and M2 rails.
set strap_pitch   [expr {$bump_pitch / 4}]
set top_width     2.0
set top_spacing   [expr {$strap_pitch / 2 - $top_width}]
set m8_pitch      [expr {$strap_pitch / 2}]
set m8_spacing    [expr {$m8_pitch / 2 - $top_width}]
set row_offset    [expr {fmod([lindex $rows 0] - 3 * $strap_pitch / 4, $m8_pitch)}]

# M9 starts with the strap nearest the west edge, whichever net it is.
# Otherwise the register files on that edge lie 12 um from the nearest VDD
# strap.
set column_offset [expr {fmod([lindex $columns 0] - 3 * $strap_pitch / 4, $strap_pitch)}]
set first_strap   GROUND
if {$column_offset >= $strap_pitch / 2} {
  set column_offset [expr {$column_offset - $strap_pitch / 2}]
  set first_strap   POWER
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $strap_pitch \
  -offset $column_offset -starts_with $first_strap

# Default via arrays break the deck's via spacing from V6 up, so V6 and V8
# are spread out.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Banks join from the M5 straps over their M4 supply pins.
define_pdn_grid -name banks -macro -cells fakeram7_64x256 \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Each register file draws about 8 mA on 8.4 um of west edge, too much for
# the two core M5 straps that cross it. Its own grid drops M5 straps over
# all its M4 pins and M6 and M7 straps up to the M8 straps, and stays
# 0.6 um clear of the signal pins on its east side.
define_pdn_grid -name register_files -macro -cells fakeregfile_64x64 \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid register_files -layer M5 -width 0.12  -spacing 0.072 -pitch 1.2 -offset 0.2
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.4 -offset 0.3
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.456 -pitch 2.7 -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Bump list and supply points
# ----------------------------------------------------------------------------
# Each bump feeds its own net's M9 straps under its pad. One point per strap
# is given at the pad's centre and at 8 um either side of it.
set bump_file [open $build_dir/bumps.csv w]
puts $bump_file "net,x_um,y_um"
set source_file [open $build_dir/power_sources.csv w]
puts $source_file "net,layer,x_um,y_um,bump_x_um,bump_y_um"
foreach bump $bumps {
  lassign $bump net x y
  puts $bump_file [format "%s,%.3f,%.3f" $net $x $y]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M9"} continue
      set strap_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {abs($strap_x - $x) > $pad_size / 2} continue
      foreach dy {-8 0 8} {
        set point_y [expr {$y + $dy}]
        if {$point_y < [um [$box yMin]] || $point_y > [um [$box yMax]]} continue
        puts $source_file [format "%s,M9,%.3f,%.3f,%.3f,%.3f" $net $strap_x $point_y $x $y]
        incr found
      }
    }
  }
  if {!$found} { error "no $net strap on M9 under the bump at $x $y" }
}
close $bump_file
close $source_file
puts "pdn: [llength $bumps] bumps, [llength $columns] columns by [llength $rows] rows"

write_db $build_dir/2_floorplan.odb

# The sign-off fragment is generated from the supply points and committed.
exec python3 $project_dir/scripts/power_sources.py $build_dir/power_sources.csv \
  $project_dir/signoff/sussexite_agg.power.toml
