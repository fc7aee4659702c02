# Routed wires of the clock trunk nets, written as a table for trunk_report.py

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk nets
# Same traversal as the flow's trunk rules: a clock net is a trunk when it feeds
# a buffer or inverter that drives loads of its own. Dummy loads don't count.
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
    set feeds_buffer 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set repeater [regexp {^sg13g2_(buf|inv)_} $master]
      set gate [expr {[regexp {^sg13g2_s?lgcp_} $master] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {$repeater && [has_loads $inst]} {
        set feeds_buffer 1
      }
      if {!$repeater && !$gate} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$feeds_buffer} {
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
close $out
puts "trunk nets: [llength $trunks], written to $::env(CHECK_OUT)"
