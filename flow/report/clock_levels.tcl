# Level of every cell on the clk and ring_clk trees of a layout

read_db $::env(LIDAR_ODB)
set block [ord::get_db_block]

# A cell's level is the number of tree buffers between the port and it, so a buffer
# driven by the port is at level 0 and a register at level n sits below n buffers.
# Below a clock gate the count starts again for the gated subtree (gate_level).
proc kind_of {master pin} {
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[regexp {^sg13g2_(buf_|inv_|dlygate)} $name]} {
    return repeater
  }
  if {[regexp {^sg13g2_s?lgcp_} $name]} {
    return [expr {$pin eq "CLK" ? "gate" : "other"}]
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    return [expr {$pin eq "CLK" ? "flop" : "other"}]
  }
  if {[regexp {^sg13g2_antenna} $name]} {
    return diode
  }
  return other
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

set table [open $::env(LIDAR_REPORT) w]
puts $table "instance\tcell\tclock\tkind\tlevel\tgate\tgate_level\tnet"
set seen {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts stderr "error: clock port $clock is missing or unconnected"
    exit 1
  }

  # breadth first from the port: net, level of its loads, gate, level below the gate
  set queue [list [list [$port getNet] 0 - -]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level gate gate_level
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $seen $name/$pin]} {
        continue
      }
      dict set seen $name/$pin 1
      set master [$inst getMaster]
      set kind [kind_of $master $pin]
      set outputs [output_nets $inst]
      if {$kind eq "repeater"} {
        set loads 0
        foreach output $outputs {
          incr loads [sink_count $output]
        }
        # CTS's dummy loads have no load of their own
        if {$loads == 0} {
          set kind load
        }
      }
      puts $table [join [list $name [$master getName] $clock $kind $level $gate $gate_level [$net getName]] \t]
      if {$kind eq "repeater"} {
        set below [expr {$gate eq "-" ? "-" : $gate_level + 1}]
        foreach output $outputs {
          lappend queue [list $output [expr {$level + 1}] $gate $below]
        }
      } elseif {$kind eq "gate"} {
        foreach output $outputs {
          lappend queue [list $output $level $name 0]
        }
      }
    }
  }
}
close $table
puts "clock levels: [dict size $seen] tree pins written to $::env(LIDAR_REPORT)"
