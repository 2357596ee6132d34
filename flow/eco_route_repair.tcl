# ============================================================================
# eco_route_repair.tcl : detailed route of the repair ECO round
# ============================================================================
set ::env(FLOW_ECO_ROUND) repair
source [file join [file dirname [info script]] eco_route.tcl]
