# Clock slew at every pin of both clock trees, at one corner and mode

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
set limit $::grade(max_clock_transition)

# tree pins
# Walk each tree from its port through buffers, inverters and clock gates (CLK
# to GCLK), and muxes if any. Every pin on a tree net is kept with its kind.
proc kind_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  set output [$iterm isOutputSignal]
  if {[$master isBlock]} {
    return [expr {$output ? "other" : "SRAM clock"}]
  }
  if {[regexp {^sg13g2_buf_} $name]} {
    return [expr {$output ? "buffer output" : "buffer input"}]
  }
  if {[regexp {^sg13g2_inv_} $name]} {
    return [expr {$output ? "inverter output" : "inverter input"}]
  }
  if {[regexp {^sg13g2_s?lgcp_} $name] && $pin in {CLK GCLK}} {
    return "gate $pin"
  }
  if {[regexp {^sg13g2_mux} $name]} {
    return [expr {$output ? "mux output" : "mux input"}]
  }
  if {[regexp {^sg13g2_antenna} $name]} {
    return "antenna diode"
  }
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  if {$sta_pin ne "NULL" && [get_property $sta_pin is_register_clock]} {
    return "register clock"
  }
  return "other"
}

set tree_pins {}
set tree_nets {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts stderr "error: clock port $clock is missing or unconnected"
    exit 1
  }
  dict set tree_pins $clock [list $clock port $clock]
  set queue [list [$port getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $tree_nets [$net getName]]} {
      continue
    }
    dict set tree_nets [$net getName] $clock
    foreach iterm [$net getITerms] {
      set kind [kind_of $iterm]
      set inst [$iterm getInst]
      set label "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set tree_pins $label [list $label $kind $clock]
      if {$kind ni {"buffer input" "inverter input" "gate CLK" "mux input"}} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set out_label "[$inst getName]/[[$out getMTerm] getName]"
          dict set tree_pins $out_label [list $out_label [kind_of $out] $clock]
          lappend queue [$out getNet]
        }
      }
    }
  }
}

# every clock net that the timer sees must be on a walked tree
set missed {}
foreach net [sta::find_all_clk_nets] {
  set name [$net getName]
  if {![dict exists $tree_nets $name]} {
    lappend missed $name
  }
}

# slews
set faults {}
set rows {}
foreach {label entry} $tree_pins {
  lassign $entry label kind clock
  if {$kind eq "port"} {
    set pin [sta::get_port_pin [get_ports $label]]
  } else {
    set pin [sta::find_pin $label]
  }
  if {$pin eq "NULL"} {
    lappend faults "$label: not found by the timer"
    continue
  }
  set clocks [get_property $pin clocks]
  set slew [get_property $pin slew_max]
  if {[llength $clocks] == 0} {
    lappend faults "$label ($kind): no clock arrives"
  }
  lappend rows [list $label $kind $clock $slew]
}
foreach name $missed {
  lappend faults "clock net $name is not on the tree from clk or ring_clk"
}
set rows [lsort -real -decreasing -index 3 $rows]

# per kind
set kinds {port "buffer input" "buffer output" "inverter input" "inverter output" "gate CLK" "gate GCLK" \
  "mux input" "mux output" "register clock" "SRAM clock" "antenna diode" other}
set count {}
set over {}
set worst {}
foreach row $rows {
  lassign $row label kind clock slew
  dict incr count $kind
  if {![dict exists $worst $kind]} {
    dict set worst $kind [list $slew $label]
  }
  if {$slew > $limit} {
    dict incr over $kind
    lappend faults [format "%s (%s, %s): %.3f ns over %.3f ns" $label $kind $clock $slew $limit]
  }
}
if {[llength $rows] == 0} {
  lappend faults "no clock tree pin found"
}

set report [open $::env(CHECK_REPORT) w]
puts $report "Clock slew at $corner ($::grade(role,$corner)), mode $mode, on [file tail $::env(CHECK_ODB)]"
puts $report "Parasitics: $parasitics. Limit $limit ns on every clock pin, late slew, rise or fall."
puts $report ""
puts $report [format "%-16s %7s %7s %10s  %s" kind pins over "worst ns" "worst pin"]
puts $report [format "%-16s %7s %7s %10s  %s" ---- ---- ---- -------- ---------]
foreach kind $kinds {
  if {![dict exists $count $kind]} {
    continue
  }
  lassign [dict get $worst $kind] slew label
  set above [expr {[dict exists $over $kind] ? [dict get $over $kind] : 0}]
  puts $report [format "%-16s %7d %7d %10.3f  %s" $kind [dict get $count $kind] $above $slew $label]
}
puts $report ""
puts $report "Worst pins"
puts $report ""
puts $report [format "%10s  %-9s %-16s %s" "slew ns" clock kind pin]
foreach row [lrange $rows 0 24] {
  lassign $row label kind clock slew
  puts $report [format "%10.3f  %-9s %-16s %s" $slew $clock $kind $label]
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
set top [expr {[llength $rows] > 0 ? [lindex $rows 0 3] : 0.0}]
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set summary [format "clock slew %s %s: %s, %d pins, maximum %.3f ns, %d over %.3f ns, %d faults" \
  $mode $corner $verdict [llength $rows] $top [tcl::mathop::+ 0 {*}[dict values $over]] $limit [llength $faults]]
puts $report $summary
close $report
foreach fault [lrange $faults 0 9] {
  puts "fault: $fault"
}
puts $summary
exit [expr {[llength $faults] ? 1 : 0}]
