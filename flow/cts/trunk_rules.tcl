# Clock trunk rules

# A trunk net runs from a clock port to the inputs of the last buffer level
# ahead of the registers, through the clock gates. So a tree net is a trunk
# when it feeds a buffer or inverter that drives loads of its own, or the CLK
# pin of a clock gate whose output net is a trunk. The tree builder's dummy
# loads (buffers with nothing on their output) do not count. Trunks get double
# width and spacing on Metal4 and Metal5, and global routing keeps them on
# those two layers. Leaf nets, from the last buffers to registers, SRAMs and
# gates with no buffer below them, are routed as signals.
proc ::drives_loads {inst} {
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

proc ::clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }

  # tree nets from the ports down, each with the gate output nets it feeds
  set order {}
  set feeds_buffer {}
  set gate_outputs {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set name [$net getName]
    if {[dict exists $feeds_buffer $name]} {
      continue
    }
    lappend order $net
    dict set feeds_buffer $name 0
    dict set gate_outputs $name {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set repeater [regexp {^sg13g2_(buf|inv)_} $master]
      set gate [expr {[regexp {^sg13g2_s?lgcp_} $master] && [$iterm getMTerm] ne "NULL" &&
                      [[$iterm getMTerm] getName] eq "CLK"}]
      if {$repeater && [::drives_loads $inst]} {
        dict set feeds_buffer $name 1
      }
      if {!$repeater && !$gate} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
          if {$gate} {
            dict lappend gate_outputs $name [[$out getNet] getName]
          }
        }
      }
    }
  }

  # Nets below come later in the order, so one pass from the end settles
  # every gate input.
  set trunk {}
  foreach net [lreverse $order] {
    set name [$net getName]
    set is_trunk [dict get $feeds_buffer $name]
    foreach below [dict get $gate_outputs $name] {
      if {[dict get $trunk $below]} {
        set is_trunk 1
      }
    }
    dict set trunk $name $is_trunk
  }
  set trunks {}
  set leaves {}
  foreach net $order {
    if {[dict get $trunk [$net getName]]} {
      lappend trunks $net
    } else {
      lappend leaves $net
    }
  }
  return [list $trunks $leaves]
}

# An SRAM clock pin must stay on a leaf net, since the trunk pass routes
# from Metal4 up and cannot reach a pin under the SRAM's obstruction.
lassign [::clock_tree_nets] trunks leaves
foreach net $trunks {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      utl::error FLW 981 "trunk net [$net getName] reaches SRAM pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
foreach net $trunks {
  $net setNonDefaultRule $rule
}
foreach net $leaves {
  $net setNonDefaultRule NULL
}
puts "clock trunks: [llength $trunks] nets on the clock_trunk rule, [llength $leaves] leaf nets without"
