# Clock trunks held as fixed wiring through a detailed routing call
#
# The detailed router reroutes any net whose wires it reads back, and it takes
# Metal2/3 wherever that is cheaper than a via stack: trunks routed alone with
# Metal4 as the lowest layer came out with no fault, and the signal route after
# them tore 202 of them up (trunk trials t1 and t5). A special net is not
# routed; its wiring is an obstruction that the other nets keep clear of. So
# trunk_hold copies each routed trunk's wire into special wiring and marks the
# net special, and trunk_release removes that copy and puts the net back as it
# was. Three things the router does to such a net are undone around the call:
#
# | seen                                                   | so the hold  |
# |--------------------------------------------------------|--------------|
# | reads a special net's guides and stops (DRT-0218)      | sets the guides aside |
# | crashes writing access points of its cell pins (signal 11 in dbITerm::setAccessPoint, trial t7 and ECO trial eco2h) | disconnects the cell pins |
# | destroys the net's own wire when it writes back (ECO trial, pins disconnected) | detaches the wire |
#
# All three are kept in this session and put back by trunk_release, so hold
# and release belong to one session. Trunk nets are those with the
# clock_trunk rule.

proc ::trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
      lappend nets $net
    }
  }
  return $nets
}

# Returns the number of nets held. A trunk without wire is left to the router.
proc ::trunk_hold {block} {
  set ::trunk_held {}
  set held 0
  set shapes 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [::trunk_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set s [$shape cget -shape]
        if {[$s isVia]} {
          set point [$shape cget -point]
          set via [$s getTechVia]
          if {$via eq "NULL"} {
            set via [$s getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] NONE
        }
        incr shapes
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $wire detach
    dict set ::trunk_held [$net getName] [list $wire $iterms $guides]
    $net clearGuides
    $net setSpecial
    incr held
  }
  puts "trunk hold: $held trunk nets held as special wiring, $shapes shapes"
  return $held
}

# Returns the number of nets released. A held net must still have its wire.
proc ::trunk_release {block} {
  set released 0
  foreach net [::trunk_nets $block] {
    if {![$net isSpecial]} {
      continue
    }
    if {![info exists ::trunk_held] || ![dict exists $::trunk_held [$net getName]]} {
      utl::error FLW 994 "trunk net [$net getName] is special, but was not held in this session"
    }
    lassign [dict get $::trunk_held [$net getName]] wire iterms guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 993 "held trunk net [$net getName] got a wire from the router"
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    incr released
  }
  puts "trunk release: $released trunk nets back to their own wire and pins"
  return $released
}
