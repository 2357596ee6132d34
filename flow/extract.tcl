# ============================================================================
# extract.tcl : extraction of a routed database, in a session of its own
# ============================================================================
# extract_parasitics rewrites the database's wires while it extracts: a
# DEF written after it from layout_r10's routed database held the same
# nets as one written before it, but with their segments moved to M1 and
# half the size (runs/layout_r9.rst, section 11). A database that another
# stage edits, routes or streams out must therefore never have been
# extracted in the same session. This session reads FLOW_EXTRACT_DB,
# writes FLOW_EXTRACT_SPEF and writes no database.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $::env(FLOW_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
