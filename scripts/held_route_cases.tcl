# ============================================================================
# held_route_cases.tcl : guards of the held-net route on bad inputs
# ============================================================================
# Environment: CASES_DB (a database with rows and cells), CASES_DIR.
source [file join [file dirname [info script]] .. flow held_route.tcl]
read_db $::env(CASES_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failed 0

# A short M2 wire on the first net with two cell pins
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] >= 2} break
}
lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 1000}] $y
$encoder end
proc wire_box {net} {
  set itr  [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  set boxes {}
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $item]} {
      set shape [$item cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}
set box [wire_box $net]

proc expect {name script pattern} {
  global failed
  if {![catch {uplevel #0 $script} message]} {
    puts "FAIL held route case $name: no error"
    incr failed
  } elseif {![string match $pattern $message]} {
    puts "FAIL held route case $name: $message"
    incr failed
  } else {
    puts "PASS held route case $name: $message"
  }
}

# Good: the wire comes back unchanged
set held [hold_routed_nets $::env(CASES_DIR)/held_good.def]
if {![$net isSpecial] || [$net getWire] ne "NULL" || [llength [[lindex [$net getSWires] 0] getWires]] != 1} {
  puts "FAIL held route case good: [$net getName] is not held as one special wire"
  incr failed
}
release_held_nets $held
if {[$net isSpecial] || [$net getWire] eq "NULL" || [wire_box $net] ne $box || [llength [$net getSWires]]} {
  puts "FAIL held route case good: [$net getName] did not get its wire back (special [$net isSpecial], wire [$net getWire], swires [llength [$net getSWires]], box [wire_box $net])"
  incr failed
} else {
  puts "PASS held route case good: [$net getName] held and released, wire box $box unchanged"
}

# Bad: the router wired a held net
set held [hold_routed_nets $::env(CASES_DIR)/held_wired.def]
odb::dbWire_create $net
expect wired {release_held_nets $held} "held route: the router wired held net *"
odb::dbWire_destroy [$net getWire]
release_held_nets $held

# Bad: a held net has more special wiring
set held [hold_routed_nets $::env(CASES_DIR)/held_special.def]
set extra [odb::dbSWire_create $net ROUTED]
expect special {release_held_nets $held} "held route: held net * has other special wiring"
odb::dbSWire_destroy $extra
release_held_nets $held

if {$failed} {
  puts "FAIL held route cases: $failed did not behave"
  exit 1
}
puts "PASS held route cases: every guard stopped its bad input"
