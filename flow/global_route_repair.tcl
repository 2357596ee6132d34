# ============================================================================
# global_route_repair.tcl : repair on global route parasitics
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage 5_1_clock
set_propagated_clock [all_clocks]
file delete {*}[glob -nocomplain $build_dir/5_1_repair_*.rpt]

# Repair runs in a session of its own. After the clock stage's incremental
# routes, repair_design stopped at once with EST-0104 (inconsistent
# parasitics state) in the same session.
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Placement left a few ps of setup slack, which routing always takes back,
# so slew and setup are repaired here, before detailed routing.
# Repair routes each net it changes itself. The incremental route around
# detailed placement then takes the nets of the cells that it moved.
# Hold is repaired in the ECO, on extracted parasitics. Here each hold
# buffer made the estimator route its net again at once, and every such
# route ran the router's overflow count over the whole grid
# (FastRouteCore::getOverflow2D under RepairHold::makeHoldDelay, read from
# the stack of the running process in run layout_r5): 4,161 endpoints at
# -86.7 ps had no buffer after 8 minutes, as in run layout_r4. With the
# extracted SPEF read in, the ECO's repair leaves the routing to one
# incremental route.
# The global route's parasitics read low. In run layout_r7 the extracted
# net capacitance was 1.09 times the global route's estimate at the median
# net over 2 fF and 1.27 times at the 90th percentile, and setup went from
# -3.6 ps after this repair to -97.1 ps extracted (a bank's BIST compare
# path, with 230 to 260 ps slews at two weak drivers). Repair therefore
# keeps margins: 20% on slew and capacitance, 25 ps on setup.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -repair_tns 100
global_route -start_incremental
detailed_placement
set congestion_report $build_dir/5_1_repair_timing.rpt
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# The SPEF of the global route's parasitics serves the clock tree check
# before detailed routing.
estimate_parasitics -global_routing -spef_file $build_dir/5_1_repair.spef
report_stage 5_1_repair

# The incremental route's report is not known to cover the nets that it
# left alone, so the first route's figure stands where it is larger. That
# figure is the total of the router's own table in the stage's log.
set first_overflow [route_table_overflow $build_dir/global_route.log]
set overflow [expr {max($first_overflow, [congestion_overflow $congestion_report])}]
set record [open $build_dir/5_1_repair.txt a]
puts $record [format "%-26s %10d" overflow $overflow]
close $record
puts "global route repair: overflow $overflow"

write_db $build_dir/5_1_repair.odb
