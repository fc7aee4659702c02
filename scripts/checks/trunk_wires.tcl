# Routed wires of the clock trunk nets, written as a table for trunk_report.py

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk nets
# By the requirements' definition a trunk runs from the block pin to the last
# buffer level ahead of the registers, through the clock gates. So a tree net
# is a trunk when a buffer or inverter that drives loads of its own hangs on
# it, directly or below a clock gate on it. Dummy loads don't count. The rule
# on a net plays no part in finding it.
proc has_loads {inst} {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}

# a buffer with loads on the net, or below a clock gate on it
proc reaches_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && [has_loads $inst]} {
      return 1
    }
    if {[regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set below [[$inst findITerm GCLK] getNet]
      if {$below ne "NULL" && [reaches_buffer $below]} {
        return 1
      }
    }
  }
  return 0
}

set trunks {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts stderr "error: clock port $clock is missing or unconnected"
    exit 1
  }
  set queue [list [$port getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set repeater [regexp {^sg13g2_(buf|inv)_} $master]
      set gate [expr {[regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$repeater && !$gate} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {[reaches_buffer $net]} {
      lappend trunks [list $net $clock]
    }
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set out [open $::env(CHECK_OUT) w]
puts $out [join {units um} \t]

# trunk rule
set rule [$block findNonDefaultRule clock_trunk]
if {$rule ne "NULL"} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      puts $out [join [list rule [$layer getName] [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]]] \t]
    }
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $out [join [list layer [$layer getName] [um [$layer getWidth]] [um [$layer getSpacing]]] \t]
  }
}

foreach entry $trunks {
  lassign $entry net clock
  set name [$net getName]
  set net_rule [$net getNonDefaultRule]
  set rule_name [expr {$net_rule eq "NULL" ? "-" : [$net_rule getName]}]
  set wire [$net getWire]
  set wired [expr {$wire ne "NULL"}]
  puts $out [join [list net $name $clock $rule_name $wired] \t]

  # pins
  foreach iterm [$net getITerms] {
    set label "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    puts $out [join [list pin $name $label [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list pin $name [$bterm getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
      }
    }
  }
  if {!$wired} {
    continue
  }

  # segments, vias and patches
  # Length is taken between path points, along the centre line. Width is the
  # narrow side of the segment's drawn shape.
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    set start [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set end [$shape cget -point]
      set drawn [$shape cget -shape]
      if {[$drawn isVia]} {
        set via [$drawn getTechVia]
        if {$via eq "NULL"} {
          set via [$drawn getVia]
        }
        puts $out [join [list via $name [$via getName] [um [$end getX]] [um [$end getY]]] \t]
      } else {
        set layer [[$drawn getTechLayer] getName]
        set length [expr {abs([$end getX] - [$start getX]) + abs([$end getY] - [$start getY])}]
        set width [expr {min([$drawn getDX], [$drawn getDY])}]
        if {$length == 0} {
          puts $out [join [list patch $name $layer [um [$drawn xMin]] [um [$drawn yMin]] [um [$drawn xMax]] [um [$drawn yMax]]] \t]
        } else {
          puts $out [join [list segment $name $layer [um $width] [um $length] \
            [um [$start getX]] [um [$start getY]] [um [$end getX]] [um [$end getY]]] \t]
        }
      }
      set start $end
    }
  }
}

# router patches
# The path iterator skips the router's patches (RECT entries, opcode 14), and
# the decoder's getRect takes int references that Tcl can't pass. So the
# corners come from the raw operands, relative to the point and on the layer
# that the decoder, in step, has reached.
proc patches {wire} {
  set deltas {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend deltas [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  if {[llength $deltas] == 0} {
    return {}
  }
  set found {}
  set decoder $::wire_decoder
  $decoder begin $wire
  set x 0
  set y 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [lindex $deltas [llength $found]] dx1 dy1 dx2 dy2
      lappend found [list [$decoder getLayer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  if {[llength $found] != [llength $deltas]} {
    puts stderr "error: [[$wire getNet] getName]: [llength $found] patches decoded, [llength $deltas] in the wire"
    exit 1
  }
  return $found
}

# Returns {layer x1 y1 x2 y2} for each shape of the net's wire on the given
# layers, which map each layer object to the name the shapes carry.
proc shapes_on {net layers} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set paths $::wire_paths
  set path $::wire_path
  set shape $::wire_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set drawn [$shape cget -shape]
      if {[$drawn isVia]} {
        set via [$drawn getTechVia]
        if {$via eq "NULL"} {
          set via [$drawn getVia]
        }
        if {![dict exists $layers [$via getBottomLayer]] && ![dict exists $layers [$via getTopLayer]]} {
          continue
        }
        set point [$shape cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[dict exists $layers $layer]} {
            lappend found [list [dict get $layers $layer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
              [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
          }
        }
      } else {
        set layer [$drawn getTechLayer]
        if {[dict exists $layers $layer]} {
          lappend found [list [dict get $layers $layer] [$drawn xMin] [$drawn yMin] [$drawn xMax] [$drawn yMax]]
        }
      }
    }
  }
  foreach patch [patches $wire] {
    lassign $patch layer x1 y1 x2 y2
    if {[dict exists $layers $layer]} {
      lappend found [list [dict get $layers $layer] $x1 $y1 $x2 $y2]
    }
  }
  return $found
}

# spacing on the trunk layers
set wire_decoder [odb::dbWireDecoder]
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]

# A layer is measured only where clock_trunk gives it a spacing. The report
# fails a trunk layer that has no such entry, so nothing passes unmeasured.
set measured {}
set spacing {}
foreach name {Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$rule ne "NULL" && $layer ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
    dict set measured $layer $name
    dict set spacing $name [[$rule getLayerRule $layer] getSpacing]
  }
}

# Trunk shapes go into 5 um bins, each shape grown by the spacing, so that
# another net's shape needs to look only in the bins it covers.
set bin [expr {5 * $dbu}]
set trunk_shapes {}
set other_shapes {}
foreach name [dict values $measured] {
  dict set trunk_shapes $name 0
  dict set other_shapes $name 0
}
foreach entry $trunks {
  set net [lindex $entry 0]
  set name [$net getName]
  foreach shape [shapes_on $net $measured] {
    lassign $shape layer x1 y1 x2 y2
    dict incr trunk_shapes $layer
    set grow [dict get $spacing $layer]
    for {set i [expr {($x1 - $grow) / $bin}]} {$i <= ($x2 + $grow) / $bin} {incr i} {
      for {set j [expr {($y1 - $grow) / $bin}]} {$j <= ($y2 + $grow) / $bin} {incr j} {
        lappend near($layer,$i,$j) [list $name $x1 $y1 $x2 $y2]
      }
    }
  }
}

# closest shapes of other nets
# A gap between corners is rounded down to a whole database unit, so that one
# under the spacing never prints as equal to it.
set pairs 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set other [$net getName]
  set closest {}
  foreach shape [shapes_on $net $measured] {
    lassign $shape layer x1 y1 x2 y2
    dict incr other_shapes $layer
    set limit [dict get $spacing $layer]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        if {![info exists near($layer,$i,$j)]} {
          continue
        }
        foreach candidate $near($layer,$i,$j) {
          lassign $candidate trunk a b c d
          if {$trunk eq $other} {
            continue
          }
          set dx [expr {max(0, $a - $x2, $x1 - $c)}]
          set dy [expr {max(0, $b - $y2, $y1 - $d)}]
          if {$dx >= $limit || $dy >= $limit} {
            continue
          }
          set gap [expr {$dx > 0 && $dy > 0 ? int(floor(sqrt($dx * $dx + $dy * $dy))) : max($dx, $dy)}]
          set key [list $trunk $layer]
          if {$gap < $limit && (![dict exists $closest $key] || [dict get $closest $key] > $gap)} {
            dict set closest $key $gap
          }
        }
      }
    }
  }
  dict for {key gap} $closest {
    lassign $key trunk layer
    puts $out [join [list gap $trunk $other $layer [um $gap]] \t]
    incr pairs
  }
}
dict for {layer count} $trunk_shapes {
  puts $out [join [list measured $layer $count [dict get $other_shapes $layer]] \t]
}

close $out
puts "trunk nets: [llength $trunks], $pairs pairs under the trunk spacing, written to $::env(CHECK_OUT)"
