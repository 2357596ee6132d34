# ============================================================================
# final.tcl : final database, netlist and GDS
# ============================================================================
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_4_patch

write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_sdc     $build_dir/6_final.sdc
file copy -force $build_dir/5_4_patch.spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout merges the routed DEF with the cells' GDS, with the layer map of
# the platform's KLayout technology. The fake macros have no GDS of their
# own.
set utils   $::env(FLOW_HOME)/util
set lyt     $build_dir/klayout.lyt
exec cp $platform_dir/lef/asap7_tech_1x_201209.lef $build_dir/klayout_tech.lef
exec python3 $utils/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $lyt \
  --lef-files $build_dir/klayout_tech.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/fakeram7_64x256.lef \
    $platform_dir/lef/fakeregfile_64x64.lef \
  --reference-dir $build_dir \
  --map-files {*}[glob -nocomplain $platform_dir/*map]

# The router ends some wires with a 3 nm segment and no extension. KLayout
# draws such a DEF path to that end, but the database also extends the
# segment before it by half a width, 6 nm beyond the end, and sign-off finds
# those slivers missing from the GDS. The streamed copy drops the short end
# point instead. It stays in this folder, because the .lyt's LEF paths count
# from the DEF's folder.
set half_width [expr {[[[ord::get_db_tech] findLayer M2] getWidth] / 2}]
set file [open $build_dir/6_final.def]
set text [read $file]
close $file
set pieces  {}
set start   0
set trimmed 0
foreach {whole point end} [regexp -all -inline -indices \
    {(\( (?:\d+|\*) (?:\d+|\*) \))\s+\( ((?:\d+|\*) (?:\d+|\*)) 0 \)} $text] {
  scan [string range $text {*}$point] "( %s %s )" x1 y1
  scan [string range $text {*}$end] "%s %s" x2 y2
  if {$y1 eq "*" && $y2 eq "*" && $x1 ne "*" && $x2 ne "*"} {
    set length [expr {abs($x1 - $x2)}]
  } elseif {$x1 eq "*" && $x2 eq "*" && $y1 ne "*" && $y2 ne "*"} {
    set length [expr {abs($y1 - $y2)}]
  } else {
    continue
  }
  if {$length >= $half_width} continue
  lappend pieces [string range $text $start [expr {[lindex $whole 0] - 1}]] [string range $text {*}$point]
  set start [expr {[lindex $whole 1] + 1}]
  incr trimmed
}
lappend pieces [string range $text $start end]
set file [open $build_dir/6_final_stream.def w]
puts -nonewline $file [join $pieces ""]
close $file
puts "GDS: $trimmed short wire ends trimmed in 6_final_stream.def"

set ::env(GDS_ALLOW_EMPTY) {fake.*}
set stream_log [exec klayout -zz \
  -rd design_name=sussexite_agg \
  -rd in_def=$build_dir/6_final_stream.def \
  -rd in_files=[join [list $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
                           $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
                           $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]] \
  -rd seal_file= \
  -rd out_file=$build_dir/6_final.gds \
  -rd tech_file=$lyt \
  -rd layer_map= \
  -r $utils/def2stream.py 2>@1]
puts $stream_log
if {[regexp {Joining path} $stream_log]} {
  error "GDS: KLayout joined short path ends; see its lines above"
}
