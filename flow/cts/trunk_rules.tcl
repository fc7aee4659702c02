# Clock trunk rules

# A trunk net runs from a clock port to the inputs of the last buffer level,
# so it is any net of the tree that feeds a clock buffer or inverter. The tree
# builder's dummy loads (buffers with nothing on their output) do not count. Trunks get
# double width and spacing on Metal4 and Metal5, and global routing keeps them
# on those two layers. Leaf nets, which feed registers, clock gates and the
# SRAMs, are routed as signals.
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
  set trunks {}
  set leaves {}
  set queue {}
  foreach port {clk ring_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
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
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      set repeater [regexp {^sg13g2_(buf|inv)_} $name]
      set gate [regexp {^sg13g2_s?lgcp_} $name]
      if {$repeater && [::drives_loads [$iterm getInst]]} {
        set feeds_buffer 1
      }
      if {!$repeater && !($gate && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK")} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$feeds_buffer} {
      lappend trunks $net
    } else {
      lappend leaves $net
    }
  }
  return [list $trunks $leaves]
}

create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
lassign [::clock_tree_nets] trunks leaves
foreach net $trunks {
  $net setNonDefaultRule $rule
}
foreach net $leaves {
  $net setNonDefaultRule NULL
}
puts "clock trunks: [llength $trunks] nets on the clock_trunk rule, [llength $leaves] leaf nets without"
