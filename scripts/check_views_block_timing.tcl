# ============================================================================
# check_views_block_timing.tcl : the block's own port timing, one corner
# ============================================================================
# Environment: FLOW_BUILD, VIEWS_CORNER (slow or fast), VIEWS_OUT. Writes
# the worst setup and hold slack of each port, and the clock arrival at the
# registers that the port budgets count from, for check_views_liberty.tcl.
source [file join [file dirname [info script]] check_views_common.tcl]

set build_dir $::env(FLOW_BUILD)
set corner    $::env(VIEWS_CORNER)
set out_path  $::env(VIEWS_OUT)
foreach view {6_final.odb 6_final.spef} { need_file "block timing" $build_dir/$view }

# ----------------------------------------------------------------------------
# Block as the views stage reads it
# ----------------------------------------------------------------------------
read_corner_libraries $corner
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
read_spef $build_dir/6_final.spef
puts [format "block setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Reference registers of the port budgets
# ----------------------------------------------------------------------------
# at_mean_arrival chose one register per clock when the constraints were
# read, before the parasitics, as in the flow. Its clock arrival is
# where every budget of that clock counts from, late for setup and early
# for hold.
set out [open $out_path w]
puts $out "corner $corner"
puts $out "build [file normalize $build_dir]"
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set late  [dict get [::clock_arrival::edges $vertex rise max] [list $clock $corner rise]]
  set early [dict get [::clock_arrival::edges $vertex rise min] [list $clock $corner rise]]
  puts $out [format "reference %s %.3f %.3f %s" $clock [expr {$late * 1e12}] [expr {$early * 1e12}] $label]
}

# Mean, least and most register arrival on the extracted parasitics
foreach clock {clk ring_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins { lappend arrivals [expr {[dict get $corners $corner] * 1e12}] }
  puts $out [format "arrival %s %.3f %.3f %.3f %d" $clock [expr {[dict get $means $corner] * 1e12}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

# Paths of both kinds through one input and one output, to show the
# reference arrival in the log
foreach port {in_valid out_valid} {
  set side [expr {$port eq "in_valid" ? "-from" : "-to"}]
  report_checks $side [get_ports $port] -path_delay max -format full_clock_expanded
  report_checks $side [get_ports $port] -path_delay min -format full_clock_expanded
}

# ----------------------------------------------------------------------------
# Worst slack of each port
# ----------------------------------------------------------------------------
# A port can have a path in each of several path groups.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {clk ring_clk}} continue
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set clock_side [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
  set row [list $name $direction]
  foreach delay {max min} {
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $delay] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list [get_name [get_property $path $clock_side]] [format %.3f $slack]]
      }
    }
    lappend row {*}[expr {$worst eq "" ? {none none} : $worst}]
  }
  puts $out "port [join $row]"
}
close $out
puts "block port timing at the $corner corner written to $out_path"
