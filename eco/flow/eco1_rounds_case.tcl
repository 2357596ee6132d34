# ============================================================================
# eco1_rounds_case.tcl : one unrouted ECO net for the round limit's case
# ============================================================================
read_db $::env(CASE_DB)
set net [[ord::get_db_block] findNet eco1_net_n1]
if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "rounds case: eco1_net_n1 is not routed" }
if {![llength [$net getGuides]]} { error "rounds case: eco1_net_n1 has no guides" }
odb::dbWire_destroy [$net getWire]
write_db $::env(CASE_DIR)/5_3_eco_eco1_edit.odb
set record [open $::env(CASE_DIR)/5_3_eco_eco1_edit.txt w]
puts $record "nets_to_route 1"
close $record
