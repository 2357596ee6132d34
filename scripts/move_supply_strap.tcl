# ============================================================================
# move_supply_strap.tcl : one supply strap moved, for bad cases
# ============================================================================
# Environment: CASES_DB (an .odb), CASES_NET, CASES_LAYER and CASES_OUT.
# The westmost or southmost strap of the net on the layer moves across
# itself by one track pitch of the layer, and nothing else changes.
read_db $::env(CASES_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $::env(CASES_NET)]
set layer [[ord::get_db_tech] findLayer $::env(CASES_LAYER)]
if {$net eq "NULL" || $layer eq "NULL"} {
  error "no net $::env(CASES_NET) or layer $::env(CASES_LAYER)"
}

# Strap to move
set chosen {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
    set vertical [expr {[$box getDY] > [$box getDX]}]
    set place [expr {$vertical ? [$box xMin] : [$box yMin]}]
    if {$chosen eq "" || $place < [lindex $chosen 0]} {
      set chosen [list $place $swire $box $vertical]
    }
  }
}
if {$chosen eq ""} {
  error "no $::env(CASES_NET) strap on $::env(CASES_LAYER)"
}
lassign $chosen place swire box vertical

# Move by one track
set step [$layer getPitch]
set dx [expr {$vertical ? $step : 0}]
set dy [expr {$vertical ? 0 : $step}]
set from [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
lassign $from x0 y0 x1 y1
set type [$box getWireShapeType]
odb::dbSBox_destroy $box
odb::dbSBox_create $swire $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $type

proc microns {values} { lmap value $values { format %.3f [expr {$value / double($::dbu)}] } }
puts "moved $::env(CASES_NET) $::env(CASES_LAYER) strap ([microns $from]) by [microns [list $dx $dy]]"
write_db $::env(CASES_OUT)
