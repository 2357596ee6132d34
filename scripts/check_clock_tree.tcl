# ============================================================================
# check_clock_tree.tcl : clock insertion delay, skew and macro clock lead
# ============================================================================
# Environment: CHECK_DB (an .odb, or a .def), CHECK_SDC (default
# constraints/func.sdc), and CHECK_SPEF_SLOW with CHECK_SPEF_FAST for
# extracted parasitics. Without SPEF the parasitics are estimated. Exits
# with 1 if a figure is outside its bound or the check cannot run.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] read_layout.tcl]

set database $::env(CHECK_DB)
set sdc      [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$project_dir/constraints/func.sdc"}]
set failures 0

proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-36s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc cannot_run {message} {
  puts "FAIL clock tree: $message"
  exit 1
}

proc median {values} {
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} {
    return [lindex $sorted $middle]
  }
  return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------
if {[catch {read_layout $database} message]} { cannot_run $message }
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { cannot_run "constraints $sdc: $message" }
set_propagated_clock [all_clocks]

set spef_slow [expr {[info exists ::env(CHECK_SPEF_SLOW)] ? $::env(CHECK_SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(CHECK_SPEF_FAST)] ? $::env(CHECK_SPEF_FAST) : ""}]
if {$spef_slow ne "" || $spef_fast ne ""} {
  if {$spef_slow eq "" || $spef_fast eq ""} { cannot_run "SPEF given for one corner only" }
  if {[catch {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
  } message]} { cannot_run "SPEF: $message" }
  set parasitics "read from SPEF, $spef_slow (slow) and $spef_fast (fast)"
} else {
  # Clock wires are estimated as the clock tree stage estimates them. The
  # global routing estimate needs global routes in the session, which a
  # database read from disk lacks, so placement is the fallback.
  set_wire_rc -clock -resistance 3.3e-02 -capacitance 1.73e-01
  if {![catch {estimate_parasitics -global_routing}]} {
    set parasitics "estimated from global routing"
  } elseif {![catch {estimate_parasitics -placement} message]} {
    set parasitics "estimated from placement"
  } else {
    cannot_run "no parasitics: $message"
  }
}
sta::find_timing -full_update

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrivals are read per corner from the paths at the pin, whose tag names
# the corner, the min or max analysis and the clock. The slow corner takes
# late arrivals and the fast corner early ones, with the SDC's derates.
set analysis {slow max fast min}

proc clock_arrival {pin clock corner} {
  set min_max [dict get $::analysis $corner]
  set found {}
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} continue
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {[regexp {^\d+ (\S+) \S(min|max) (\S+) } [$path tag] -> path_corner path_min_max path_clock] &&
          $path_corner eq $corner && $path_min_max eq $min_max && $path_clock eq $clock} {
        lappend found [expr {[$path arrival] * 1e12}]
      }
    }
    $iterator finish
  }
  if {![llength $found]} { return "" }
  return [expr {$min_max eq "max" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
}

# ----------------------------------------------------------------------------
# Bounds
# ----------------------------------------------------------------------------
# Port budgets are counted from the mean clock arrival at the registers, so
# a port register may stand off that mean by half the skew bound.
set skew_bound      {slow 100.0 fast 50.0}
set insertion_bound 600.0
set lead_least_fast 40.0
set lead_most_slow  110.0
set port_bound      {slow 50.0 fast 25.0}

puts [format "%-20s %s" database $database]
puts [format "%-20s %s, propagated clocks" constraints $sdc]
puts [format "%-20s %s" parasitics $parasitics]
puts [format "%-20s %s" arrivals "rising clock edge, late at the slow corner, early at the fast corner"]
puts "bounds"
puts "  register skew         at most 100 ps slow and 50 ps fast, per clock"
puts "  insertion delay       at most 600 ps slow, per clock"
puts "  macro clock lead      at least 40 ps fast and at most 110 ps slow, on the median of the bank's own pair's registers (register files: the slot tracker's)"
puts "  port registers        within 50 ps slow and 25 ps fast of their own mean, per clock"

# ----------------------------------------------------------------------------
# Registers and port registers
# ----------------------------------------------------------------------------
# Port registers are the registers that an input port's fan-out ends on or
# an output port's fan-in starts from.
set port_patterns {clk {in_* out_* time_base*} ring_clk {ring_in_* ring_out_*}}
set figures {}
set pair_arrivals {}

foreach clock {clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} { cannot_run "no clock $clock in $sdc" }
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
  }
  if {![llength $pins]} { cannot_run "no registers on $clock" }

  set port_cells {}
  set patterns [dict get $port_patterns $clock]
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    foreach cell [get_fanout -from $inputs -flat -only_cells -endpoints_only] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
  if {[llength $outputs]} {
    foreach cell [get_fanin -to $outputs -flat -only_cells -startpoints_only] {
      dict set port_cells [get_full_name $cell] 1
    }
  }

  foreach corner {slow fast} {
    set arrivals {}
    set port_arrivals {}
    set missing {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      lappend arrivals $arrival
      if {[dict exists $port_cells [get_full_name [$pin instance]]]} { lappend port_arrivals $arrival }
      set name [string map {\\ ""} [get_full_name [$pin instance]]]
      if {$clock eq "clk" && [regexp {^u_slice\[(\d)\]\.u_pair\.} $name -> pair]} {
        dict lappend pair_arrivals $corner,$pair $arrival
      } elseif {$clock eq "clk" && [string match u_slot_tracker.* $name]} {
        dict lappend pair_arrivals $corner,tracker $arrival
      }
    }
    if {[llength $missing]} {
      cannot_run "[llength $missing] $clock register clock pins have no $corner arrival ([lindex $missing 0])"
    }
    if {![llength $port_arrivals]} { cannot_run "no port registers found on $clock" }
    set port_mean [mean $port_arrivals]
    set port_offset 0.0
    foreach arrival $port_arrivals {
      set port_offset [expr {max($port_offset, abs($arrival - $port_mean))}]
    }
    dict set figures $clock $corner [dict create \
      registers [llength $arrivals] \
      least     [tcl::mathfunc::min {*}$arrivals] \
      median    [median $arrivals] \
      most      [tcl::mathfunc::max {*}$arrivals] \
      ports     [llength $port_arrivals] \
      port_mean $port_mean \
      port_offset $port_offset]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts ""
puts [format "%-9s %-6s %9s %8s %8s %8s %8s %10s %9s %10s" \
  clock corner registers min median max skew "port regs" "port mean" "port offset"]
dict for {clock corners} $figures {
  dict for {corner figure} $corners {
    dict with figure {
      puts [format "%-9s %-6s %9d %8.1f %8.1f %8.1f %8.1f %10d %9.1f %10.1f" $clock $corner \
        $registers $least $median $most [expr {$most - $least}] $ports $port_mean $port_offset]
    }
  }
}

# Macro clock pins on clk
set macro_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]
if {![llength $macro_pins]} { cannot_run "no macro clock pins" }
set leads {slow {} fast {}}
puts ""
puts [format "%-44s %-5s %10s %10s" "macro" pin "slow lead" "fast lead"]
foreach pin $macro_pins {
  set row {}
  foreach corner {slow fast} {
    set arrival [clock_arrival $pin clk $corner]
    if {$arrival eq ""} { cannot_run "macro clock pin [get_full_name $pin] has no $corner clk arrival" }
    # A bank leads its own pair's registers, which sit on gated branches,
    # and a register file the slot tracker's, which read and write it.
    set macro [string map {\\ ""} [get_full_name [$pin instance]]]
    set reference [dict get $figures clk $corner median]
    set pair ""
    if {[regexp {^u_(bitmap|state)_file\.} $macro]} { set pair tracker }
    regexp {^u_slice\[(\d)\]\.u_pair\.} $macro -> pair
    if {$pair ne ""} {
      if {![dict exists $pair_arrivals $corner,$pair]} { cannot_run "no $pair registers for [get_full_name $pin]" }
      set reference [median [dict get $pair_arrivals $corner,$pair]]
    }
    set lead [expr {$reference - $arrival}]
    dict lappend leads $corner $lead
    lappend row $lead
  }
  puts [format "%-44s %-5s %10.1f %10.1f" [get_full_name [$pin instance]] [get_property $pin lib_pin_name] {*}$row]
}
puts ""

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
dict for {clock corners} $figures {
  dict for {corner figure} $corners {
    set skew  [expr {[dict get $figure most] - [dict get $figure least]}]
    set bound [dict get $skew_bound $corner]
    verdict "$clock $corner register skew" [expr {$skew <= $bound}] [format "%.1f ps (at most %.0f ps)" $skew $bound]
    set offset [dict get $figure port_offset]
    set bound  [dict get $port_bound $corner]
    verdict "$clock $corner port register offset" [expr {$offset <= $bound}] \
      [format "%.1f ps from their mean over %d registers (at most %.0f ps)" $offset [dict get $figure ports] $bound]
  }
  set most [dict get $corners slow most]
  verdict "$clock slow insertion delay" [expr {$most <= $insertion_bound}] \
    [format "%.1f ps (at most %.0f ps)" $most $insertion_bound]
}
set least [tcl::mathfunc::min {*}[dict get $leads fast]]
verdict "clk fast macro clock lead" [expr {$least >= $lead_least_fast}] \
  [format "%.1f ps least (at least %.0f ps)" $least $lead_least_fast]
set most [tcl::mathfunc::max {*}[dict get $leads slow]]
verdict "clk slow macro clock lead" [expr {$most <= $lead_most_slow}] \
  [format "%.1f ps most (at most %.0f ps)" $most $lead_most_slow]

puts [expr {$failures ? "check_clock_tree: $failures checks failed" : "check_clock_tree: all checks passed"}]
exit [expr {$failures ? 1 : 0}]
