# Clock gates balanced after the tree
#
# The tree builder hangs each clock gate on the macro tree like a register and
# balances its CLK pin, not the registers below it, so every gated group
# arrives later than the free registers by its own subtree. In trial t20 the
# gated groups' means ran from 2.37 to 3.03 ns at slow against 2.46 ns for the
# free registers, a spread of 0.84 ns. Each gate whose registers arrive more
# than LIDAR_GATE_TOLERANCE after the free registers' mean moves its CLK pin
# up the tree, past one buffer at a time, until the predicted mean is within
# the tolerance. A move leaves the gate's registers earlier by about the
# delay of the buffer it passes. A gate stays where the net above holds the
# fanout limit's eight loads already.

set block [ord::get_db_block]
set tolerance $::env(LIDAR_GATE_TOLERANCE)

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::is_clock_gate {inst} {
  return [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]
}

# register clock pins below a net, through buffers and inverters
proc ::registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock] && ![::is_clock_gate $inst] && [[$inst getMaster] isSequential]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc ::mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$count > 0 ? $total / $count : ""}]
}

# gates and their registers
set gates {}
set gated {}
foreach inst [$block getInsts] {
  if {![::is_clock_gate $inst]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set pins [::registers_below [$output getNet]]
  dict set gates [$inst getName] $pins
  foreach name $pins {
    dict set gated $name 1
  }
}

# mean arrival of the free registers of clk, below its port through buffers
set free [::registers_below [[$block findBTerm clk] getNet]]
set target [expr {[::mean_arrival $free] + $tolerance}]
puts [format "gate clocks: %d free clk registers, mean arrival %.3f ns, limit %.3f ns" \
  [llength $free] [expr {$target - $tolerance}] $target]

# The estimate of a move runs early where the gate's pin moves onto a longer
# net, so the gates are measured again after each pass.
set moves 0
foreach pass {1 2 3 4 5} {
  set moved 0
  dict for {gate pins} $gates {
    set clock [[$block findInst $gate] findITerm CLK]
    set before [::mean_arrival $pins]
    if {$before eq "" || $before <= $target} {
      continue
    }
    set now $before
    while {$now > $target} {
      set driver [::net_driver [$clock getNet]]
      if {$driver eq "" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set upper [[$buffer findITerm A] getNet]
      if {[llength [$upper getITerms]] > 8} {
        break
      }
      set step [expr {[get_property [get_pins [$buffer getName]/X] arrival_max_rise] -
                      [get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
      $clock disconnect
      $clock connect $upper
      incr moved
      set now [expr {$now - $step}]
      # a buffer left with no load goes
      set lower [$driver getNet]
      if {[llength [$lower getITerms]] == 1} {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $lower
      }
    }
  }
  estimate_parasitics -placement
  incr moves $moved
  if {$moved == 0} {
    break
  }
}

set late 0
dict for {gate pins} $gates {
  set mean [::mean_arrival $pins]
  if {$mean ne "" && $mean > $target} {
    incr late
  }
  puts [format "gate clocks: %-40s %4d registers, mean arrival %.3f ns" $gate [llength $pins] $mean]
}
puts "gate clocks: $moves moves up past a buffer, $late gates still over the limit"
