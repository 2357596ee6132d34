# ============================================================================
# held_route_check.tcl : router checker over a box, in a session of its own
# ============================================================================
# The router keeps the design it read for its first check in a session and
# checks that copy again on later calls, so each check reads the database
# afresh here.
read_db $::env(FLOW_CHECK_DB)
drt::check_drc -box $::env(FLOW_CHECK_BOX) -output_file $::env(FLOW_CHECK_REPORT) -marker_name held_route_check
