# ============================================================================
# common.sdc : constraints shared by every mode
# ============================================================================
# Sourced by func.sdc, shift.sdc and mbist.sdc after their clocks and case
# analysis. Times are in ps and capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# The configuration and BIST start words cross from ring_clk to clk, and the
# counter and BIST status words from clk to ring_clk, each as a held word
# behind a request and acknowledge handshake with two-stage synchronizers.
# The receiving side samples a word at least two clk cycles after it was
# launched, so a bound of one clk period on every path between the domains
# holds the word stable when it is taken. Hold is not checked because the
# clocks are asynchronous.
set crossing_bound [get_property [get_clocks clk] period]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Same handshake in the other direction (counter and BIST status words).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Core reset into the ring_clk domain. With test_mode held at 0 (func and
# mbist), rst_n reaches ring_clk only at the asynchronous reset pins of the
# crossing reset synchronizer (u_crossing_reset), which asserts at once and
# releases through two ring_clk stages. The port is timed against clk, and
# its half-period budget counted from the clk tree left the one-period
# crossing bound 169 ps short on a path that has no relation to clk. The
# bound is half a ring_clk period instead, which keeps the two stages'
# reset pins within one ring_clk edge of each other. In shift mode the
# bypass makes rst_n a data input of ring_clk logic, and it stays checked
# there by the crossing bound.
if {$sdc_mode ne "shift"} {
  set reset_bound [expr {[get_property [get_clocks ring_clk] period] / 2.0}]
  set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks ring_clk]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they are derated by 10% at every
# corner: their delays both ways, and their setup and hold checks upwards.
# OpenSTA applies the late check derate to setup checks and the early one
# to hold checks, so both are set.
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers, once the tree
# is built. In shift every port has half the period of its clock.
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set clk_half     [expr {[get_property [get_clocks clk] period] / 2.0}]
set ring_half    [expr {[get_property [get_clocks ring_clk] period] / 2.0}]

if {$sdc_mode eq "shift"} {
  set stream_input    $clk_half
  set stream_output   $clk_half
  set time_base_input $clk_half
  set ring_budget     $ring_half
} else {
  set stream_input    450
  set stream_output   400
  set time_base_input 500
  set ring_budget     2000
}

# Contribution and result streams
set stream_inputs  [get_ports {in_valid in_last in_data[*] in_job[*] in_slot[*] in_contributor[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_last out_correction out_data[*] out_job[*] out_slot[*] out_count[*] out_bitmap[*]}]
set_input_delay  {*}$clk_outside -max $stream_input  $stream_inputs
set_input_delay  {*}$clk_outside -min 0              $stream_inputs
set_output_delay {*}$clk_outside -max $stream_output $stream_outputs
set_output_delay {*}$clk_outside -min 0              $stream_outputs

# Time base
set_input_delay  {*}$clk_outside -max $time_base_input [get_ports {time_base[*]}]
set_input_delay  {*}$clk_outside -min 0                [get_ports {time_base[*]}]

# Register ring
set_input_delay  {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {ring_out_valid ring_out_data[*]}]

# Resets, test inputs and scan chains 0 to 6 on clk
set clk_test_inputs [get_ports {rst_n scan_enable test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max $clk_half $clk_test_inputs
set_input_delay  {*}$clk_outside -min 0         $clk_test_inputs
set_output_delay {*}$clk_outside -max $clk_half $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0         $clk_scan_outputs

# Ring reset and scan chain 7 on ring_clk
set_input_delay  {*}$ring_outside -max $ring_half [get_ports {ring_rst_n scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0          [get_ports {ring_rst_n scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_half [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0          [get_ports {scan_out[7]}]
