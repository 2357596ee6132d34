# ============================================================================
# check_views_common.tcl : verdicts, libraries and top for view checks
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set failures     0

proc verdict {name passed detail} {
  global failures
  puts [format "%-4s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc cannot_run {check message} {
  puts "FAIL $check: $message"
  exit 1
}

proc need_file {check path} {
  if {![file readable $path]} { cannot_run $check "no file $path" }
}

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
# The same files as flow/setup.tcl, for a session that loads one corner.
proc read_corner_libraries {corner} {
  global lib_dir
  set process [dict get {slow SS fast FF} $corner]
  define_corners $corner
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  suppress_message STA 1212
}

# ----------------------------------------------------------------------------
# Block ports from the netlist header
# ----------------------------------------------------------------------------
# Returns {name direction msb lsb} for each port of the block's module, with
# msb and lsb empty for a single bit.
proc block_ports {netlist} {
  set ports {}
  set handle [open $netlist]
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s+sussexite_agg\y} $line]} { set inside 1 }
    if {!$inside} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule|sussexite|[A-Za-z]+_ASAP7)} $line]} {
      break
    }
  }
  close $handle
  return $ports
}

proc port_bits {ports} {
  set bits 0
  foreach port $ports {
    lassign $port name direction msb lsb
    incr bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
  }
  return $bits
}

# A top module with the block's own ports, each wired straight to the block
# instance u_block.
proc write_block_top {ports path} {
  set names {}
  set declarations {}
  set connections {}
  foreach port $ports {
    lassign $port name direction msb lsb
    lappend names $name
    lappend declarations "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    lappend connections "    .$name\($name\)"
  }
  set handle [open $path w]
  puts $handle "module sussexite_agg_top ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  sussexite_agg u_block (\n[join $connections ",\n"]\n  );"
  puts $handle "endmodule"
  close $handle
}
