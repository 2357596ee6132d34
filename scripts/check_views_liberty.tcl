# ============================================================================
# check_views_liberty.tcl : timing model in a top against the block
# ============================================================================
# Environment: FLOW_BUILD, VIEWS_CORNER (slow or fast), VIEWS_BUILD,
# VIEWS_BLOCK_PORTS (written by check_views_block_timing.tcl at the same
# corner), and VIEWS_LIB for another model than 6_final_CORNER.lib, whose
# early model for min analysis is the same name with _min. Every port's
# worst setup and hold slack through the models must be within 10 ps of the
# block's own. Exits with 1 if one is not, or the check cannot run.
source [file join [file dirname [info script]] check_views_common.tcl]

set build_dir   $::env(FLOW_BUILD)
set views_dir   $::env(VIEWS_BUILD)
set corner      $::env(VIEWS_CORNER)
set block_ports $::env(VIEWS_BLOCK_PORTS)
set model [expr {[info exists ::env(VIEWS_LIB)] ? $::env(VIEWS_LIB) : "$build_dir/6_final_$corner.lib"}]
set early_model [file rootname $model]_min.lib
set tolerance 10.0
foreach path [list $model $early_model $block_ports $build_dir/6_final.lef $build_dir/6_final.v] { need_file "Liberty view" $path }
file mkdir $views_dir

# ----------------------------------------------------------------------------
# Block figures
# ----------------------------------------------------------------------------
set handle [open $block_ports]
set block_corner ""
set block_build ""
set reference {}
set block {}
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    corner { set block_corner [lindex $line 1] }
    build { set block_build [lindex $line 1] }
    reference { dict set reference [lindex $line 1] [lrange $line 2 3] }
    port { dict set block [lindex $line 1] [lrange $line 2 end] }
  }
}
close $handle
if {$block_corner ne $corner || $block_build ne [file normalize $build_dir] ||
    [dict size $reference] != 2 || ![dict size $block]} {
  cannot_run "Liberty view" "$block_ports holds no $corner corner figures of $build_dir for both clocks"
}

# ----------------------------------------------------------------------------
# Top with the block as one cell
# ----------------------------------------------------------------------------
read_corner_libraries $corner
read_liberty -max $model
read_liberty -min $early_model
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $build_dir/6_final.lef
write_block_top [block_ports $build_dir/6_final.v] $views_dir/liberty_top_$corner.v
read_verilog $views_dir/liberty_top_$corner.v
link_design sussexite_agg_top
if {[get_lib_cells -quiet */sussexite_agg] eq ""} {
  cannot_run "Liberty view" "$model holds no cell sussexite_agg"
}

# The top is timed with propagated clocks, as after its own tree, and its
# derates apply to the block cell as to any other. They reach the models'
# clock to output arcs, which carry none of the block's own, and never a
# check arc, which the views stage gives the block's derates.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc

# ----------------------------------------------------------------------------
# Port slacks against the block's
# ----------------------------------------------------------------------------
# The top's budgets count from the clock edge at the top's clock ports, and
# the block's from its reference register, late for setup and early for
# hold. The top's slacks are therefore moved by that register's arrival.
proc larger_difference {a b} {
  set size_a [expr {abs([lindex $a 4])}]
  set size_b [expr {abs([lindex $b 4])}]
  expr {$size_a > $size_b ? -1 : ($size_a < $size_b ? 1 : 0)}
}

set differences {}
set missing {}
set worst {}
set checked {}
set over {}
set compared 0
dict for {name figures} $block {
  lassign $figures direction setup_clock setup_slack hold_clock hold_slack
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    if {$setup_slack ne "none" || $hold_slack ne "none"} { lappend missing "$name (no pin in the model)" }
    continue
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {delay clock slack} [list max $setup_clock $setup_slack min $hold_clock $hold_slack] {
    set path ""
    foreach candidate [find_timing_paths $side $port -path_delay $delay] {
      if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
    }
    if {$slack eq "none" && $path eq ""} continue
    set kind "$direction [expr {$delay eq "max" ? "setup" : "hold"}]"
    if {$slack eq "none" || $path eq ""} {
      lappend missing "$name ($kind, [expr {$path eq "" ? "no arc in the model" : "no path in the block"}])"
      continue
    }
    lassign [dict get $reference $clock] late early
    set offset [dict get [list "input setup" [expr {-$late}] "input hold" $early \
                               "output setup" $late "output hold" [expr {-$early}]] $kind]
    set model_slack [expr {[get_property $path slack] + $offset}]
    set difference [expr {$model_slack - $slack}]
    lappend differences [list $name $kind $model_slack $slack $difference]
    incr compared
    dict incr checked $kind
    if {abs($difference) > $tolerance} { dict incr over $kind }
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $name]
    }
  }
}

puts "Model $model and $early_model at the $corner corner, $compared port checks compared"
dict for {clock arrivals} $reference {
  puts [format "Reference register of %s: %.1f ps late, %.1f ps early" $clock {*}$arrivals]
}
puts [format "%-26s %-14s %10s %10s %10s" Port Check Model Block Difference]
foreach row [lrange [lsort -command larger_difference $differences] 0 9] {
  puts [format "%-26s %-14s %10.1f %10.1f %10.1f" {*}$row]
}
foreach kind {"input setup" "input hold" "output setup" "output hold"} {
  if {![dict exists $worst $kind]} {
    verdict $kind 0 "no port compared"
    continue
  }
  lassign [dict get $worst $kind] difference name
  verdict $kind [expr {abs($difference) <= $tolerance}] \
    [format "worst difference %.1f ps (model less block) at %s, %d of %d ports over %.0f ps" \
      $difference $name [expr {[dict exists $over $kind] ? [dict get $over $kind] : 0}] [dict get $checked $kind] $tolerance]
}
verdict "port arcs" [expr {![llength $missing]}] "[llength $missing] checks on one side only [lrange $missing 0 4]"

if {$failures} {
  puts "check_views_liberty: $failures checks failed"
  exit 1
}
puts "check_views_liberty: every check passed"
