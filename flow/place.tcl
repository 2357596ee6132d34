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
