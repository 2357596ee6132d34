# ============================================================================
# place.tcl : global placement
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
load_stage 2_floorplan

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Synthesis buffers are removed, so the timing-driven placer and repair size
# the nets afresh. Every port then gets its own buffer at its pin.
remove_buffers
buffer_ports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The target density of 0.6 is the kit's usual value. It keeps the slices
# in their 30 um channels at about half density, with room for the hold
# buffers at the macro pins, while holding the lanes and the register files'
# logic close enough for 1 GHz.
#
# The scan enable pins are taken off their net for global placement and put
# back after it. With them on, the placer's first timing-driven repair
# estimated the 15,007-pin net again and again while it repaired other nets,
# which took about 20 minutes, most of the stage. The net has no setup check
# in the flow, so it carries no timing weight, and the repair after scan
# stitching buffers it.
set block [ord::get_db_block]

# Channel mouth
# A slice's logic does not fit its 30 um channel segment, and pair 2's
# spills south of the bank block (half of its read and release registers
# in run layout_r5). Its bank wires then left the channel through its
# south mouth, which global route filled to 0.99 on M3, M5 and M7, and 94%
# of that run's open routing markers lay within 20 um of the mouth
# (runs/route_map_r5.rst). A soft blockage keeps the placer's logic out of
# the 20 um below the mouth, so the spill lands under the banks, which the
# bank wires can reach over the macros on M5 to M7, and the mouth carries
# only through wires. With it, global route of run layout_r7 ended without
# overflow. Holding back a third of the router's capacity at the mouth as
# well left overflow there for 80 minutes (runs/layout_r6.rst).
set dbu        [$block getDbUnitsPerMicron]
set low_bank   [$block findInst {u_slice\[2\].u_pair.u_bank_low.u_macro}]
set high_bank  [$block findInst {u_slice\[2\].u_pair.u_bank_high.u_macro}]
if {$low_bank eq "NULL" || $high_bank eq "NULL"} { error "pair 2 banks not found" }
set mouth_x1   [[$low_bank getBBox] xMax]
set mouth_x2   [[$high_bank getBBox] xMin]
set mouth_y2   [[$low_bank getBBox] yMin]
set mouth_y1   [expr {$mouth_y2 - 20 * $dbu}]
set mouth      [odb::dbBlockage_create $block $mouth_x1 $mouth_y1 $mouth_x2 $mouth_y2]
$mouth setSoft
puts [format "channel mouth blockage: x %.2f to %.2f um, y %.2f to %.2f um" \
  [expr {$mouth_x1 / double($dbu)}] [expr {$mouth_x2 / double($dbu)}] \
  [expr {$mouth_y1 / double($dbu)}] [expr {$mouth_y2 / double($dbu)}]]

set scan_enable_buffer [get_cells -of_objects [get_nets scan_enable]]
set scan_enable_output [get_pins -of_objects $scan_enable_buffer -filter "direction == output"]
set scan_enable_net    [$block findNet [get_full_name [get_nets -of_objects $scan_enable_output]]]
set scan_enable_pins {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_enable_pins $iterm
    $iterm disconnect
  }
}

global_placement -timing_driven -routability_driven -density 0.60

foreach iterm $scan_enable_pins {
  $iterm connect $scan_enable_net
}

estimate_parasitics -placement
report_design_area

write_db $build_dir/3_1_place_gp.odb
