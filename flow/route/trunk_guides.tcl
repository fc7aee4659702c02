# Trunk guides before detailed routing
#
# Global routing gives every pin of a net a whole gcell (7.2 um) on each layer
# from the pin up to the net's lowest routing layer. On a clock trunk the
# detailed router used those gcells for jogs and short links on Metal2 and
# Metal3 (run r06: 393 of 729 trunk nets, 11.9 mm), and 31 short trunk nets
# had no guide above Metal3 at all. Here the trunk nets' guides below Metal4
# are cut back to the pins themselves, with a margin for the via stack, so
# that the router climbs to Metal4 at each pin and links the pins on Metal4
# and Metal5. Trunk nets are those with the clock_trunk rule.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
set trunk_level [[$tech findLayer Metal4] getRoutingLevel]
set stack {}
foreach name {Metal1 Metal2 Metal3 Metal4} {
  lappend stack [$tech findLayer $name]
}
set metal4 [lindex $stack 3]
set metal5 [$tech findLayer Metal5]

# boxes as {x1 y1 x2 y2}
proc ::trunk_box_gap {a b} {
  set dx [expr {max(0, max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2]))}]
  set dy [expr {max(0, max([lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3]))}]
  return [expr {$dx + $dy}]
}
proc ::trunk_box_union {a b} {
  return [list [expr {min([lindex $a 0], [lindex $b 0])}] [expr {min([lindex $a 1], [lindex $b 1])}] \
    [expr {max([lindex $a 2], [lindex $b 2])}] [expr {max([lindex $a 3], [lindex $b 3])}]]
}
# number of connected pieces among boxes that touch or overlap
proc ::trunk_pieces {boxes} {
  set piece {}
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    lappend piece $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[::trunk_box_gap [lindex $boxes $i] [lindex $boxes $j]] == 0} {
        set from [lindex $piece $j]
        set to [lindex $piece $i]
        set piece [lmap k $piece {expr {$k == $from ? $to : $k}}]
      }
    }
  }
  return [llength [lsort -unique $piece]]
}
proc ::trunk_add_guide {net layer via_layer box} {
  lassign $box x1 y1 x2 y2
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
}

# macro outlines, which a lift or bridge on Metal4 must not cross: their
# upright Metal4 supply pins leave no track there (run r07: 15 shorts)
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc ::trunk_crosses_macro {box macros} {
  foreach macro $macros {
    if {[lindex $box 0] < [lindex $macro 2] && [lindex $box 2] > [lindex $macro 0] &&
        [lindex $box 1] < [lindex $macro 3] && [lindex $box 3] > [lindex $macro 1]} {
      return 1
    }
  }
  return 0
}

set nets 0
set kept 0
set removed 0
set added 0
set bridged 0
set lifted 0
set promoted 0
set joined 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  incr nets
  set low {}
  set high {}
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    if {$level > 0 && $level < $trunk_level} {
      lappend low $guide
    } elseif {$level >= $trunk_level} {
      set box [$guide getBox]
      lappend high [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set pin_boxes {}
  set gates {}
  set diodes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $box
    } else {
      lappend gates $box
      lappend pin_boxes $box
    }
  }

  # A trunk diode guards the Metal4 piece of the pin beside it only if it
  # joins that piece. Placed 7 um off, one joined the trunk elsewhere, and
  # the pin's piece read a ratio of 220 (run r17). So each diode's guides
  # span its pin and the nearest other pin of the net.
  foreach box $diodes {
    set nearest ""
    set best -1
    foreach other $gates {
      set gap [::trunk_box_gap $box $other]
      if {$best < 0 || $gap < $best} {
        set best $gap
        set nearest $other
      }
    }
    lappend pin_boxes [expr {$nearest eq "" ? $box : [::trunk_box_union $box $nearest]}]
  }

  # The plan: a lift over the pins' span where global routing left the net
  # below Metal4, and a bridge from each pin to the nearest Metal4/5 guide
  # where the pin's gcell has none. A net whose plan crosses a macro keeps
  # the global router's guides.
  set new_high {}
  if {[llength $high] == 0} {
    set span [lindex $pin_boxes 0]
    foreach box $pin_boxes {
      set span [::trunk_box_union $span $box]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set span [::trunk_box_union $span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    lappend new_high $span
    set high [list $span]
  }
  foreach box $pin_boxes {
    set nearest ""
    set best -1
    foreach other $high {
      set gap [::trunk_box_gap $box $other]
      if {$best < 0 || $gap < $best} {
        set best $gap
        set nearest $other
      }
    }
    if {$best > 0} {
      lappend new_high [::trunk_box_union $box $nearest]
    }
  }
  set crossing 0
  foreach box $new_high {
    if {[::trunk_crosses_macro $box $macro_boxes]} {
      set crossing 1
    }
  }

  # Global routing may join two Metal4/5 pieces of a trunk by a Metal2 or
  # Metal3 run. Cut, that left the trunk in pieces, and the detailed router
  # stopped on it (run r17: DRT-0218 on delaynet_15_clk, whose global route
  # had changed around the trunk antenna diodes). Such a net keeps its bridges
  # and has its low runs raised as well.
  set split [expr {!$crossing && [::trunk_pieces [concat $high $new_high]] > 1}]

  # Where the plan crosses a macro, the global route is raised instead: its
  # upright Metal2 runs go to Metal4 and its crosswise Metal3 runs to Metal5,
  # which is free over the SRAMs. A Metal2 run over a macro has no place on
  # Metal4, so such a net keeps the global router's guides. Runs are tested
  # a margin inside their gcells, since a channel's gcells reach a little
  # over the macro edge.
  set raised {}
  if {$crossing || $split} {
    if {$crossing} {
      set new_high {}
    }
    foreach guide $low {
      set box [$guide getBox]
      set inner [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
      set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$guide getLayer] getName] {
        Metal2 {
          if {[::trunk_crosses_macro $inner $macro_boxes]} {
            set raised {}
            break
          }
          lappend raised [list $metal4 $box]
        }
        Metal3 {
          lappend raised [list $metal5 $box]
        }
      }
    }
    if {[llength $raised] == 0} {
      incr kept
      puts "trunk guides: [$net getName] left as routed globally"
      continue
    }
    incr promoted
    incr joined $split
  }

  foreach guide $low {
    odb::dbGuide_destroy $guide
    incr removed
  }
  foreach box $new_high {
    ::trunk_add_guide $net $metal4 $metal5 $box
    ::trunk_add_guide $net $metal5 $metal5 $box
    incr added 2
  }
  foreach entry $raised {
    lassign $entry layer box
    ::trunk_add_guide $net $layer $metal5 $box
    incr added
  }
  if {[llength $pin_boxes] > 0 && [llength $new_high] > 0 && [llength $high] == 1 && [lindex $high 0] eq [lindex $new_high 0]} {
    incr lifted
  }
  incr bridged [expr {[llength $new_high] - ([llength $high] == 1 && [lindex $high 0] eq [lindex $new_high 0] ? 1 : 0)}]
  foreach box $pin_boxes {
    for {set k 0} {$k < 3} {incr k} {
      ::trunk_add_guide $net [lindex $stack $k] [lindex $stack [expr {$k + 1}]] $box
      incr added
    }
    ::trunk_add_guide $net $metal4 $metal4 $box
    incr added
  }
}
if {$nets == 0} {
  utl::error FLW 980 "no net carries the clock_trunk rule"
}
puts [format "trunk guides: %d trunk nets, %d left as routed globally (Metal2 over a macro); %d lifted whole to Metal4/5, %d raised from Metal2/3 around a macro or to join pieces (%d of them), %d pins bridged, %d guides below Metal4 removed, %d added" \
  $nets $kept $lifted $promoted $joined $bridged $removed $added]
