# Trunk diodes joined on Metal4
#
# A trunk diode guards its pin only if its via stack meets the pin's Metal4
# piece on Metal4. The trunk pass may join the two through Metal5 instead,
# which comes later in the process, and then the pin's Metal4 piece counts
# alone: in run r19 two leaf buffer inputs read antenna ratios of 220 and 347
# with their diodes 2.4 um away. So every trunk net that breaks an antenna
# rule after the pass gets a Metal4 jog at the rule's width from each diode's
# landing to the landing of the pin beside it. This runs before the signals
# are routed, so only power and the other trunks can be in the way.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set jog_rule [$trunk_rule getLayerRule $metal4]
set jog_half [expr {[$jog_rule getWidth] / 2}]
set jog_space [$jog_rule getSpacing]

# Metal4 landings of the net's via stacks: the points where a via leaves Metal3
proc ::trunk_landings {wire} {
  set landings {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set layer [$path cget -layer]
    set point [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set drawn [$shape cget -shape]
      if {[$drawn isVia] && $layer eq $::metal3} {
        lappend landings [list [$point getX] [$point getY]]
      }
      set point [$shape cget -point]
      if {[$drawn isVia]} {
        set layer [$shape cget -layer]
      }
    }
  }
  return $landings
}

proc ::trunk_nearest {landings box} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set gap -1
  foreach landing $landings {
    lassign $landing x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$gap < 0 || $d < $gap} {
      set gap $d
      set best $landing
    }
  }
  return $best
}

# Metal4 shapes of every other routed net, for the spacing test
proc ::trunk_metal4_shapes {except} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$net eq $except || $wire eq "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set drawn [$shape cget -shape]
        if {![$drawn isVia] && [$drawn getTechLayer] eq $::metal4} {
          lappend shapes [list [$drawn xMin] [$drawn yMin] [$drawn xMax] [$drawn yMax] [$net getName]]
        }
      }
    }
  }
  # the grid's via stacks land on Metal4 too
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set touches [expr {[$via getBottomLayer] eq $::metal4 || [$via getTopLayer] eq $::metal4}]
        } else {
          set touches [expr {[$box getTechLayer] eq $::metal4}]
        }
        if {$touches} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }
  return $shapes
}

set jogs 0
set left 0
set others ""
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $trunk_rule || [check_antennas -net [$net getName]] == 0} {
    continue
  }
  if {$others eq ""} {
    set others [::trunk_metal4_shapes ""]
  }
  set landings [::trunk_landings [$net getWire]]
  set diodes {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      lappend diodes $iterm
    } else {
      lappend gates $iterm
    }
  }

  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  foreach diode $diodes {
    set diode_box [$diode getBBox]
    set from [::trunk_nearest $landings $diode_box]
    set guarded ""
    set gap -1
    foreach gate $gates {
      set box [$gate getBBox]
      set d [expr {abs([$box xMin] - [$diode_box xMin]) + abs([$box yMin] - [$diode_box yMin])}]
      if {$gap < 0 || $d < $gap} {
        set gap $d
        set guarded $gate
      }
    }
    set to [::trunk_nearest $landings [$guarded getBBox]]
    if {$from eq "" || $to eq "" || $from eq $to} {
      continue
    }
    lassign $from x1 y1
    lassign $to x2 y2

    # the jog's two legs must keep the rule's spacing to every other net
    set clash ""
    foreach leg [list [list $x1 $y1 $x2 $y1] [list $x2 $y1 $x2 $y2]] {
      lassign $leg ax ay bx by
      set lx [expr {min($ax, $bx) - $jog_half - $jog_space}]
      set ly [expr {min($ay, $by) - $jog_half - $jog_space}]
      set hx [expr {max($ax, $bx) + $jog_half + $jog_space}]
      set hy [expr {max($ay, $by) + $jog_half + $jog_space}]
      foreach other $others {
        lassign $other ox1 oy1 ox2 oy2 name
        if {$name ne [$net getName] && $ox2 > $lx && $ox1 < $hx && $oy2 > $ly && $oy1 < $hy} {
          set clash $name
        }
      }
    }
    if {$clash ne ""} {
      puts "trunk diodes: [$net getName]: jog at [[$diode getInst] getName] would pass $clash, not drawn"
      continue
    }
    $encoder newPath $metal4 ROUTED $jog_rule
    $encoder addPoint $x1 $y1
    if {$x2 != $x1} {
      $encoder addPoint $x2 $y1
    }
    if {$y2 != $y1} {
      $encoder addPoint $x2 $y2
    }
    incr jogs
  }
  $encoder end

  set violations [check_antennas -net [$net getName]]
  if {$violations > 0} {
    incr left
    puts "trunk diodes: [$net getName]: $violations antenna violations left"
  }
}
puts "trunk diodes: $jogs Metal4 jogs drawn, $left trunk nets with antenna violations left"
