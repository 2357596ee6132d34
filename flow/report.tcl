# ============================================================================
# report.tcl : stage figures and worst paths
# ============================================================================
# Writes STAGE.txt (figures) and STAGE_paths.txt (worst functional paths)
# to the build folder. Parasitics must be estimated or extracted beforehand.
proc report_stage {stage} {
  global build_dir
  set block [ord::get_db_block]

  set cells 0
  set slvt  0
  set area  0.0
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }

  set figures [open $build_dir/$stage.txt w]
  puts $figures [format "%-26s %10d" cells $cells]
  puts $figures [format "%-26s %10.1f um2" cell_area $area]
  puts $figures [format "%-26s %10.1f %%" slvt_share [expr {100.0 * $slvt / $cells}]]

  # The flow leaves scan_enable free. Functional figures hold it at 0 as
  # the functional mode does.
  foreach view {flow func} {
    if {$view eq "func"} {
      set_case_analysis 0 [get_ports scan_enable]
    }
    foreach corner {slow fast} {
      puts $figures [format "%-26s %10.1f ps" ${view}_wns_setup_$corner [worst_slack -corner $corner -max]]
      puts $figures [format "%-26s %10.1f ps" ${view}_tns_setup_$corner [total_negative_slack -corner $corner -max]]
      puts $figures [format "%-26s %10.1f ps" ${view}_wns_hold_$corner  [worst_slack -corner $corner -min]]
      puts $figures [format "%-26s %10.1f ps" ${view}_tns_hold_$corner  [total_negative_slack -corner $corner -min]]
    }
  }

  set paths $build_dir/${stage}_paths.txt
  report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $paths
  report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 >> $paths
  unset_case_analysis [get_ports scan_enable]

  close $figures
  puts [exec cat $build_dir/$stage.txt]
}

# Overflowing edges in a congestion report. The router writes the report
# only when edges overflow, so a missing file counts as none.
proc congestion_overflow {report} {
  if {![file exists $report]} { return 0 }
  set overflow 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} { incr overflow $count }
  }
  close $file
  return $overflow
}

# Total overflow of the router's final congestion table (GRT-0096) in a
# stage's log. The congestion report file left out four overflowing M6
# edges that this table counted in run layout_r5 (3 against 7).
proc route_table_overflow {log} {
  set file [open $log]
  set text [read $file]
  close $file
  set start [string last "GRT-0096" $text]
  if {$start < 0} { error "no final congestion table (GRT-0096) in $log" }
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} \
        [string range $text $start end] -> overflow]} {
    error "no total line in the final congestion table of $log"
  }
  return $overflow
}
