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
# The copy takes the router's patches as well as the path's segments and vias.
# Without them (run r11) sign-off's routing check found 139 violations on the
# routed base layout, every one of them at a Metal2/3 patch of a held trunk's
# via stack, which the router had not seen; with them, the same route (trial
# t9) passed that check. The router keeps other nets at the LEF's spacing from
# special wiring, not at the rule's double spacing (trial t9: 379 pairs of a
# trunk and another net between 0.21 and 0.42 um apart on Metal4/5), so the
# hold also puts routing obstructions round the held Metal4/5 shapes (trial
# t10), and trunk_release removes them.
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

# The router's patches (RECT entries of a wire, such as the Metal2/3 pieces that
# give a via stack's pads their minimum area) are not shapes of the path
# iterator, and Tcl can't read them through the decoder (getRect takes int
# references). The raw opcodes hold them: a RECT entry (opcode 14) and three
# operands give the corners relative to the last point, and the decoder, in step,
# gives that point and the layer. Returns {layer x1 y1 x2 y2} for each patch.
proc ::trunk_patches {wire} {
  set deltas {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  set patches {}
  if {![info exists ::trunk_decoder]} {
    set ::trunk_decoder [odb::dbWireDecoder]
  }
  set decoder $::trunk_decoder
  $decoder begin $wire
  set x 0
  set y 0
  set k 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $deltas $k] dx1 dy1 dx2 dy2
      lappend patches [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
      incr k
    }
  }
  if {$k != [llength $deltas]} {
    utl::error FLW 992 "[[$wire getNet] getName]: $k patches decoded, [llength $deltas] in the wire"
  }
  return $patches
}

# The router keeps a special net's shapes at the LEF's spacing, not at its
# rule's. So each held shape on a layer where clock_trunk widens the spacing gets
# a routing obstruction grown by the difference: the router's own spacing to the
# obstruction then adds up to the rule's. trunk_release removes them.
proc ::trunk_keepout {block net swire} {
  set rule [$net getNonDefaultRule]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set shapes [lmap b [$via getBoxes] {
        list [$b getTechLayer] [expr {[$b xMin] + $x}] [expr {[$b yMin] + $y}] \
          [expr {[$b xMax] + $x}] [expr {[$b yMax] + $y}]
      }]
    } else {
      set shapes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set grow [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$grow <= 0} {
        continue
      }
      lappend ::trunk_keepouts [odb::dbObstruction_create $block $layer \
        [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
  }
}

# Returns the number of nets held. A trunk without wire is left to the router.
proc ::trunk_hold {block} {
  set ::trunk_held {}
  set ::trunk_patch_count 0
  set ::trunk_keepouts {}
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
    foreach patch [::trunk_patches $wire] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      incr shapes
      incr ::trunk_patch_count
    }
    ::trunk_keepout $block $net $swire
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
  puts "trunk hold: $held trunk nets held as special wiring, $shapes shapes ($::trunk_patch_count patches), [llength $::trunk_keepouts] spacing obstructions"
  return $held
}

# Returns the number of nets released. A held net must still have its wire.
proc ::trunk_release {block} {
  set released 0
  if {[info exists ::trunk_keepouts]} {
    foreach obstruction $::trunk_keepouts {
      odb::dbObstruction_destroy $obstruction
    }
    set ::trunk_keepouts {}
  }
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
