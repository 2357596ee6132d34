# ============================================================================
# held_route.tcl : route a few nets of a routed database, the rest held
# ============================================================================
# The router's incremental mode reroutes around every net of a routed
# database: on layout_r11 an incremental route of one net went from one
# violation to 77 and stopped with DRT-1231 on untouched scan enable pins
# (runs/layout_r11.rst, section 5), and a full route from the guides takes
# 75 minutes and changes every wire. Here every routed net is held as a
# fixed special net while the router works: its wire is detached, and its
# segments, vias and patches stand in the net's special wiring, which the
# router keeps clear of and never moves. Only nets without wires (those an
# ECO edit unrouted, with their global route guides) are routed. The held
# wires are then attached again unchanged and the special wiring removed.
# The router runs in a scratch session on a DEF of the held database, with
# the guides in a file: on the database itself it crashed while writing
# pin access points back (signal 11 in dbITerm::setAccessPoint). The
# routed nets are then read back from the scratch session's DEF.

# Patches (the router's small RECT pieces) have no reader in the scripting
# interface, so they are read from a DEF of the database: a list of
# {layer x1 y1 x2 y2} per net name, in database units.
proc held_route_patches {def} {
  set patches {}
  set handle [open $def]
  set in_nets 0
  set net ""
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS \d+ ;} $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} { set net $name }
    foreach {whole layer x y dx1 dy1 dx2 dy2} [regexp -all -inline \
        {(?:NEW|ROUTED) (\w+)[^()]*\( (-?\d+) (-?\d+) \)[^()]*RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                              [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  close $handle
  if {!$in_nets} { error "held route: no NETS section in $def" }
  return $patches
}

# Holds every routed signal net. Returns {net wire swire} triples.
proc hold_routed_nets {def} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  write_def $def
  set patches [held_route_patches $def]
  set held {}
  set shapes 0
  set patched 0
  set itr  [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $item]} {
        set shape [$item cget -shape]
        if {[$shape isVia]} {
          set point [$item cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          if {$via eq "NULL"} { error "held route: via without a definition on [$net getName]" }
          odb::dbSBox_create $swire $via [$point x] [$point y] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    set name [$net getName]
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "held route: no layer $layer_name for a patch of $name" }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        incr patched
      }
      dict unset patches $name
    }
    # The router reads every net's guides and stops on a special net's
    # (DRT-0218), so they are kept aside.
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      odb::dbGuide_destroy $guide
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire $guides]
  }
  if {[dict size $patches]} {
    error "held route: patches of [dict size $patches] nets without a held wire, first [lindex [dict keys $patches] 0]"
  }
  puts "held route: [llength $held] nets held, $shapes shapes and $patched patches"
  return $held
}

# Gives each held net its own wire and guides back, unchanged, and removes
# the special wiring that stood in for it. Fails if the router gave a held net
# a wire of its own.
proc release_held_nets {held} {
  foreach entry $held {
    lassign $entry net wire swire guides
    if {[$net getWire] ne "NULL"} { error "held route: the router wired held net [$net getName]" }
    if {[llength [$net getSWires]] != 1} { error "held route: held net [$net getName] has other special wiring" }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
  puts "held route: [llength $held] nets released"
}

# Guides of the nets to route, in the global router's file format
proc write_route_guides {file names} {
  set block  [ord::get_db_block]
  set handle [open $file w]
  foreach name $names {
    set net [$block findNet $name]
    puts $handle $name
    puts $handle "("
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $handle ")"
  }
  close $handle
}

# Routes the held database's unrouted nets in a scratch session and reads
# their wires back into this one, once the held nets are released.
# Blockages ({layer x1 y1 x2 y2} in database units) exist only in the
# scratch session.
proc held_route {prefix names held {blockages {}}} {
  global project_dir
  set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
  write_route_guides $prefix.guide $names
  write_def $prefix.held.def
  if {[catch {
    exec env FLOW_SCRATCH_DEF=$prefix.held.def FLOW_SCRATCH_GUIDE=$prefix.guide \
      FLOW_SCRATCH_BLOCKAGES=$blockages \
      FLOW_SCRATCH_OUT=$prefix.routed.def FLOW_SCRATCH_DRC=${prefix}_drc.rpt \
      openroad -exit -no_init -threads $threads $project_dir/flow/held_route_scratch.tcl \
      > ${prefix}_route.log 2>@1
  } message]} {
    error "held route: the scratch route failed ($message), see ${prefix}_route.log"
  }
  release_held_nets $held

  # The routed nets' wiring, from + ROUTED to the end of each entry
  set wanted {}
  foreach name $names { dict set wanted $name 1 }
  set handle [open $prefix.routed.def]
  set in_nets 0
  set entry ""
  set entries {}
  while {[gets $handle line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS \d+ ;} $line]} { set in_nets 1 }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set entry [expr {[dict exists $wanted $name] ? $name : ""}]
      if {$entry ne ""} { dict set entries $entry "- $name" }
    }
    if {$entry eq ""} continue
    set text [dict get $entries $entry]
    if {[string first "+ ROUTED" $text] < 0} {
      set at [string first "+ ROUTED" $line]
      if {$at < 0} continue
      set line [string range $line $at end]
    }
    dict set entries $entry "$text\n$line"
  }
  close $handle
  if {[dict size $entries] != [llength $names]} {
    error "held route: [dict size $entries] of [llength $names] routed nets found in $prefix.routed.def"
  }
  set handle [open $prefix.nets.def w]
  puts $handle "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
  puts $handle "DESIGN [[ord::get_db_block] getName] ;\nUNITS DISTANCE MICRONS [[ord::get_db_block] getDbUnitsPerMicron] ;"
  puts $handle "NETS [dict size $entries] ;"
  dict for {name text} $entries {
    if {[string first "+ ROUTED" $text] < 0} { error "held route: $name has no wiring in $prefix.routed.def" }
    if {![regexp {;\s*$} $text]} { append text " ;" }
    puts $handle $text
  }
  puts $handle "END NETS\nEND DESIGN"
  close $handle
  # Reading a DEF recomputes the core polygon from the rows, with a third
  # less area on this block, so the one from before is put back.
  set block [ord::get_db_block]
  set core  [$block getCoreAreaPolygon]
  set core_points [[$core getPoints] size]
  read_def -floorplan_initialize $prefix.nets.def
  $block setCoreArea $core
  if {[[[$block getCoreAreaPolygon] getPoints] size] != $core_points} {
    error "held route: the core polygon changed while the routed nets were read back"
  }

  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "held route: $name has no wire after reading it back" }
  }
  puts "held route: [llength $names] nets routed and read back"
}
