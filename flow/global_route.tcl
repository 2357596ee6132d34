# ============================================================================
# global_route.tcl : global route with the clock's non-default rules
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals use M2 to M7 (M1 serves only for cell pins), clocks M4 to M7.
# M8 and M9 carry only the supplies. M2 and M3 are derated most, since
# the detailed router of run layout_r2 could not use what the global route
# had counted there among pin-dense cells (88% of its markers lay where the
# global route filled M2 to 0.7 or more, runs/route_map_r2.rst). The
# clock tree's non-default rules stay on, so the routed clock keeps the
# spacing that its estimate assumed. M5 and M7 are derated 15%, M4 10% and
# M6 8%. Over the column of low banks M6 is the only horizontal signal
# layer (the banks obstruct M1 to M4), and every net between the west
# logic and a low bank's pins or the slice channel crosses there. In run
# layout_r9 (15% on M4 to M7) global route left 3 overflowing edges in
# one row of cells over pair 1's low bank (y 107.7 to 108.3 um), where
# wd_in and read data nets of that bank and nets to the channel crossed
# on M6, and the router asked for 12% on M4 (GRT-0704). With 12% on M4
# (layout_r9b) one edge was left there and one at the notch's inner corner,
# and the router asked for 11%. The router drops a net's rule only where that net crosses an
# overflowing edge (GRT-0273), and each such drop is counted below.
# The gates' own root nets lose the rule before routing. In a trial on the
# placement of run layout_r2, with the rule on the root net of each of the
# 217 clock nets, the router dropped it from a gate's root net in slice 1's
# channel after 30 iterations and started all 30 again. Those nets span
# under 30 um, so the rule is kept where it matters, on the ungated trunk.
set gate_nets 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr gate_nets
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
        set output [[$load findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
}
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { incr ndr_nets }
}
puts "global route: rule taken off $gate_nets nets below clock gates"
puts "global route: $ndr_nets nets with a non-default rule"

file delete {*}[glob -nocomplain $build_dir/5_1_congestion*.rpt]
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.08
set_global_routing_layer_adjustment M7 0.15
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

set ndr_kept 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { incr ndr_kept }
}
puts "global route: non-default rule kept on $ndr_kept of $ndr_nets nets"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Repair runs in a session of its own (global_route_repair.tcl). In this
# one, every net that repair changed went back to the router, which walked
# the whole congestion grid for it: repair_design took 925 s here and
# 94 s in a fresh session on the database of run layout_r2.
estimate_parasitics -global_routing
report_stage 5_1_global_route

set overflow [congestion_overflow $build_dir/5_1_congestion.rpt]
set record [open $build_dir/5_1_global_route.txt a]
puts $record [format "%-26s %10d" overflow $overflow]
puts $record [format "%-26s %10d" ndr_nets $ndr_nets]
puts $record [format "%-26s %10d" ndr_kept $ndr_kept]
close $record
puts "global route: overflow $overflow"

write_db $build_dir/5_1_global_route.odb
