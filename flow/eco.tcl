# ============================================================================
# eco.tcl : extracted figures of the repaired database
# ============================================================================
source [file join [file dirname [info script]] eco_common.tcl]
load_stage 5_3_eco_repair
set_propagated_clock [all_clocks]

extract_routed $build_dir/5_3_eco.spef
report_stage 5_3_eco
write_db $build_dir/5_3_eco.odb
