# ============================================================================
# patch_rounds_case.tcl : one unrouted patch net for the round limit's case
# ============================================================================
# Reads the patch stage's routed database (CASE_DB), takes the wires of one
# net that the patch added (CASE_NET) and writes the result as the patch
# edit's database in CASE_DIR, with its count of nets to route, for
# eco_route_patch.tcl to route again.
read_db $::env(CASE_DB)
set name $::env(CASE_NET)
set net  [[ord::get_db_block] findNet $name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "rounds case: $name is not routed" }
if {![llength [$net getGuides]]} { error "rounds case: $name has no guides" }
odb::dbWire_destroy [$net getWire]
write_db $::env(CASE_DIR)/5_3_eco_patch_edit.odb
set record [open $::env(CASE_DIR)/5_3_eco_patch_edit.txt w]
puts $record "nets_to_route 1"
close $record
