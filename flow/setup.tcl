# ============================================================================
# setup.tcl : libraries, corners and parasitics for every stage
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$project_dir/build/flow"}]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Standard cells in LVT, RVT and SLVT at SS (0.63 V, 100 C) and FF. The
# macros have a typical view only, which serves both corners.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram7_64x256.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

suppress_message STA 1212

# ----------------------------------------------------------------------------
# Design settings
# ----------------------------------------------------------------------------
# Called by each stage once its design is loaded. DFFHQx4 has no scan twin,
# the *xp* and *x1p* cells crowd pin access, and negative-edge flip-flops
# and latches have no use here. The flow leaves scan_enable free, so that
# scan paths are repaired with the functional ones.
proc design_settings {} {
  global platform_dir project_dir
  set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* SDFL* DHL* DLL* ICGx*DC_*}
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7

  # The pin-dense AND-OR cells lay under 3 to 10 times their share of the
  # routing markers of run layout_r2, so they keep a site free each side.
  set_placement_padding -masters {AO221x1_ASAP7_75t_* OA222x2_ASAP7_75t_* AO32x1_ASAP7_75t_* OA22x2_ASAP7_75t_*} \
    -left 1 -right 1
  set ::flow_scan_enable_free 1
  read_sdc $project_dir/constraints/func.sdc
}

proc load_stage {name} {
  global build_dir
  read_db $build_dir/$name.odb
  design_settings
}
