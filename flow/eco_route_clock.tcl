# ============================================================================
# eco_route_clock.tcl : detailed route of the clock ECO round
# ============================================================================
set ::env(FLOW_ECO_ROUND) clock
source [file join [file dirname [info script]] eco_route.tcl]
