# ============================================================================
# write_cell_list.tcl : every cell of a database with its master
# ============================================================================
# Environment: CELLS_DB (input database), CELLS_OUT (output list, one
# "cell master" line a cell, the format of the ECO's 5_3_eco_swaps.txt).
read_db $::env(CELLS_DB)
set handle [open $::env(CELLS_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
