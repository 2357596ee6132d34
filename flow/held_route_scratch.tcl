# ============================================================================
# held_route_scratch.tcl : detailed route of a held database's DEF
# ============================================================================
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(FLOW_SCRATCH_DEF)
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $::env(FLOW_SCRATCH_GUIDE)

set block [ord::get_db_block]
foreach blockage $::env(FLOW_SCRATCH_BLOCKAGES) {
  lassign $blockage layer x1 y1 x2 y2
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

detailed_route \
  -output_drc $::env(FLOW_SCRATCH_DRC) \
  -clean_patches \
  -verbose 1
write_def $::env(FLOW_SCRATCH_OUT)
