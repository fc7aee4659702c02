# Clock insertion delay at the registers on port paths, at one corner and mode

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,$corner) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# constraints as sign-off reads them
set ::env(SIGNOFF_ROLE) $::grade(role,$corner)
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate, not for sign-off"
}

set faults {}

# a built tree on both clocks
foreach clock {clk ring_clk} {
  set buffered 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    lappend faults "$clock: no clock tree, the port drives no buffer"
  }
}

# clock pin of each register
set clock_pin {}
set register_pin {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pin [get_full_name [$pin instance]] $pin
  dict set register_pin [get_full_name $pin] 1
}

# registers on port paths
# A port held by case analysis has no paths in this mode, nor has a port that
# is left open or tied off. Paths into asynchronous set and reset pins are left
# out, since those pins take the reset tree and not a stream budget. An input's
# register is the capture clock pin of its path. Where that is a clock gate, the
# gate is listed on its own and kept out of the figures, because its clock pin
# sits above the tree's last level by design.
proc tied_or_open {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set registers {}
set gates {}
set held {}
set unused {}
set asynchronous 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    lappend held $name
    continue
  }
  if {[tied_or_open $name]} {
    lappend unused $name
    continue
  }
  set found 0
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      if {[$end is_check] && [$end check_role] in {recovery removal}} {
        incr asynchronous
        continue
      }
      set capture [$end target_clk_path]
      set inst [get_full_name [[$end pin] instance]]
      if {$capture ne "NULL" && [$capture pin] ne "NULL"} {
        set label [get_full_name [$capture pin]]
        if {[dict exists $register_pin $label]} {
          dict set registers $label $name 1
        } else {
          dict set gates $label $name 1
        }
        set found 1
      } elseif {[dict exists $clock_pin $inst]} {
        foreach pin [dict get $clock_pin $inst] {
          dict set registers [get_full_name $pin] $name 1
        }
        set found 1
      }
    }
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      set inst [get_full_name [[[[$end path] start_path] pin] instance]]
      if {[dict exists $clock_pin $inst]} {
        foreach pin [dict get $clock_pin $inst] {
          dict set registers [get_full_name $pin] $name 1
        }
        set found 1
      }
    }
  }
  if {!$found} {
    lappend faults "$name: no path to or from a clocked register"
  }
}

# insertion delay
# The delay of a register is the clock arrival at its clock pin, midway
# between the early and the late arrival, as the port budgets count it. The
# kit's flops and SRAMs take the rising edge.
proc arrivals {pins} {
  set rows {}
  foreach {label ports} $pins {
    set pin [sta::find_pin $label]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      lappend ::faults "$label: no clock arrives"
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set clock [get_name [lindex $clocks 0]]
    lappend rows [list $label $clock [expr {($early + $late) / 2.0}] $early $late [dict keys $ports]]
  }
  return $rows
}
set delays [arrivals $registers]
set gate_delays [arrivals $gates]

proc listed {title names} {
  set lines {}
  set line "$title ([llength $names]):"
  foreach name [expr {[llength $names] ? $names : {none}}] {
    if {[string length "$line $name"] > 96} {
      lappend lines $line
      set line "   "
    }
    append line " $name"
  }
  lappend lines $line
  return [join $lines \n]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "Port register clocks at $corner ($::grade(role,$corner)), mode $mode, on [file tail $::env(CHECK_ODB)]"
puts $report "Parasitics: $parasitics. Insertion delay is midway between early and late arrival."
puts $report [listed "Ports held by case analysis" $held]
puts $report [listed "Ports open or tied off" $unused]
puts $report "Endpoints left out as asynchronous set or reset: $asynchronous."
puts $report ""
puts $report [format "%-9s %9s %8s %8s %8s %8s %8s" clock registers "min ns" "mean ns" "max ns" "spread" "off ns"]
puts $report [format "%-9s %9s %8s %8s %8s %8s %8s" ----- --------- ------ ------- ------ ------ ------]
set summary {}
set means {}
foreach clock {clk ring_clk} {
  set times {}
  foreach row $delays {
    if {[lindex $row 1] eq $clock} {
      lappend times [lindex $row 2]
    }
  }
  if {[llength $times] == 0} {
    lappend faults "$clock: no port register"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set off [expr {max($high - $mean, $mean - $low)}]
  dict set means $clock $mean
  puts $report [format "%-9s %9d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock [llength $times] $low $mean $high [expr {$high - $low}] $off]
  lappend summary [format "%s %d registers, %.3f to %.3f ns, mean %.3f, spread %.3f" $clock [llength $times] $low $high $mean [expr {$high - $low}]]
}
puts $report ""
puts $report "'off' is the largest distance of a register from its clock's mean."
puts $report "The specification gives no limit for it, so this report judges no spread."
puts $report ""

puts $report "Registers, furthest from the mean first"
puts $report ""
puts $report [format "%8s %8s %8s %8s  %-9s %-50s %s" "off ns" "delay" early late clock "clock pin" ports]
set ranked {}
foreach row $delays {
  lassign $row label clock delay early late ports
  if {[dict exists $means $clock]} {
    set off [expr {$delay - [dict get $means $clock]}]
    lappend ranked [list [expr {abs($off)}] $off {*}$row]
  }
}
foreach row [lsort -real -decreasing -index 0 $ranked] {
  lassign $row distance off label clock delay early late ports
  set shown [lrange $ports 0 2]
  if {[llength $ports] > 3} {
    lappend shown "and [expr {[llength $ports] - 3}] more"
  }
  puts $report [format "%+8.3f %8.3f %8.3f %8.3f  %-9s %-50s %s" $off $delay $early $late $clock $label [join $shown {, }]]
}
puts $report ""
puts $report "Clock gates on port paths, not in the figures"
puts $report ""
puts $report [format "%8s %8s %8s  %-9s %-50s %s" "delay" early late clock "clock pin" ports]
foreach row [lsort -real -index 2 $gate_delays] {
  lassign $row label clock delay early late ports
  puts $report [format "%8.3f %8.3f %8.3f  %-9s %-50s %s" $delay $early $late $clock $label [join $ports {, }]]
}
if {[llength $gate_delays] == 0} {
  puts $report "none"
}
puts $report ""
puts $report "Faults"
puts $report ""
foreach fault $faults {
  puts $report "  $fault"
}
if {[llength $faults] == 0} {
  puts $report "  none"
}
puts $report ""
set verdict [expr {[llength $faults] ? "FAIL" : "REPORTED"}]
set line "port clocks $mode $corner: $verdict, [join $summary {; }], [llength $faults] faults"
puts $report $line
close $report
foreach fault [lrange $faults 0 9] {
  puts "fault: $fault"
}
puts $line
exit [expr {[llength $faults] ? 1 : 0}]
