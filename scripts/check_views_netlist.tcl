# ============================================================================
# check_views_netlist.tcl : final timing from netlist and SPEF
# ============================================================================
# Environment: FLOW_BUILD, VIEWS_REPORT (the flow's last timing figures),
# and VIEWS_NETLIST for another netlist than FLOW_BUILD/6_final.v. Each
# WNS must be within 1 ps of the flow's, and each TNS within 0.1% or 1 ps.
# Exits with 1 if one is not, or the check cannot run.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] check_views_common.tcl]

set build_dir $::env(FLOW_BUILD)
set report    $::env(VIEWS_REPORT)
set netlist   [expr {[info exists ::env(VIEWS_NETLIST)] ? $::env(VIEWS_NETLIST) : "$build_dir/6_final.v"}]
foreach path [list $netlist $build_dir/6_final.spef $report] { need_file "netlist view" $path }

set flow_figures {}
set handle [open $report]
while {[gets $handle line] >= 0} {
  if {[regexp {^(func_\S+)\s+(-?[0-9.]+) ps} $line -> name value]} { dict set flow_figures $name $value }
}
close $handle

# ----------------------------------------------------------------------------
# Netlist, constraints and parasitics at both corners
# ----------------------------------------------------------------------------
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_verilog $netlist
link_design sussexite_agg

set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Figures against the flow's
# ----------------------------------------------------------------------------
set figures {
  func_wns_setup_slow {worst_slack -corner slow -max}
  func_tns_setup_slow {total_negative_slack -corner slow -max}
  func_wns_hold_slow  {worst_slack -corner slow -min}
  func_tns_hold_slow  {total_negative_slack -corner slow -min}
  func_wns_hold_fast  {worst_slack -corner fast -min}
  func_tns_hold_fast  {total_negative_slack -corner fast -min}
}
foreach {name command} $figures {
  if {![dict exists $flow_figures $name]} {
    verdict $name 0 "missing from $report"
    continue
  }
  set flow  [dict get $flow_figures $name]
  set views [expr {[eval $command]}]
  set difference [expr {abs($views - $flow)}]
  set bound [expr {[string match *_tns_* $name] ? max(1.0, 0.001 * abs($flow)) : 1.0}]
  verdict $name [expr {$difference <= $bound}] \
    [format "%.1f ps from the views, %.1f ps in the flow, %.1f ps apart (at most %.1f)" $views $flow $difference $bound]
}

if {$failures} {
  puts "check_views_netlist: $failures checks failed"
  exit 1
}
puts "check_views_netlist: every check passed"
