# Clock tree figures of a database at one corner

set corner $::env(LIDAR_CORNER)
source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,$corner) {
  read_liberty $lib
}
read_db $::env(LIDAR_ODB)
set ::env(SIGNOFF_ROLE) $::grade(role,$corner)
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Global-route parasitics come from the guides in the database, with the
# Metal5 capacitance of the route repair. Trunks that the trunk pass routed
# have no guides left and are estimated as lumped loads (EST-0026).
set parasitics placement
if {[info exists ::env(LIDAR_PARASITICS)] && $::env(LIDAR_PARASITICS) eq "global_routing"} {
  set parasitics global_routing
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.80E-04
  suppress_message EST 26
}
estimate_parasitics -$parasitics
set block [ord::get_db_block]
puts "tree: $corner, $parasitics parasitics, $::env(LIDAR_ODB)"

# cells of the tree
set buffers {}
set loads {}
set tree_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {(^|/)clkload} $name]} {
    dict incr loads $master
  } elseif {[regexp {(^|/)(clkbuf|delaybuf)} $name]} {
    dict incr buffers $master
    lappend tree_insts $inst
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    lappend tree_insts $inst
  }
}
foreach {kind table} [list buffer $buffers "dummy load" $loads] {
  set total 0
  foreach master [lsort [dict keys $table]] {
    puts [format "tree: %s %-16s %5d" $kind $master [dict get $table $master]]
    incr total [dict get $table $master]
  }
  puts "tree: $kind total $total"
}

# Depth counts the buffers and inverters from the port, through the clock gates.
proc ::depth_of {iterm} {
  set depth 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      incr depth
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      break
    }
  }
  return $depth
}

# arrival at the register clock pins, SRAMs apart
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set depths {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[string match {RM_IHPSG13_*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend arrivals $arrival
    lappend depths [::depth_of [sta::sta_to_db_pin $pin]]
  }
  if {[llength $arrivals] == 0} {
    error "tree: no register of $name has an arrival"
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  set levels [lsort -integer $depths]
  puts [format "tree: %s %s %d register pins, arrival mean %.3f min %.3f max %.3f ns (spread %.3f), depth %d to %d" \
    $corner $name [llength $arrivals] [expr {$sum / [llength $arrivals]}] [lindex $sorted 0] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}] [lindex $levels 0] [lindex $levels end]]
}

# slew on the tree's clock pins and every load of their outputs
set worst 0.0
set worst_pin ""
set over 0
set count 0
set seen {}
foreach inst $tree_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A X CLK GCLK} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      set key "[[$other getInst] getName]/[[$other getMTerm] getName]"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      set slew [get_property [get_pins $key] slew_max]
      if {$slew eq ""} {
        continue
      }
      incr count
      if {$slew > $::grade(max_clock_transition)} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $key
      }
    }
  }
}
puts [format "tree: %s clock slew worst %.3f ns at %s, %d of %d pins over %.2f ns" \
  $corner $worst $worst_pin $over $count $::grade(max_clock_transition)]

# slack
set check [expr {$corner eq "fast" ? "min" : "max"}]
set other [expr {$check eq "max" ? "min" : "max"}]
puts [format "tree: %s worst %s slack %.3f ns, TNS %.3f ns" $corner [expr {$check eq "max" ? "setup" : "hold"}] \
  [sta::time_sta_ui [sta::worst_slack_cmd $check]] [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]]
puts [format "tree: %s worst %s slack %.3f ns" $corner [expr {$other eq "max" ? "setup" : "hold"}] \
  [sta::time_sta_ui [sta::worst_slack_cmd $other]]]
puts "tree: slew pins [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"

# trunks as the trunk rule counts them
# The rule exists already in a database after the tree step, and its creation
# then stops the script, after the procs that we need are defined.
catch {source $::env(LIDAR_FLOW_DIR)/cts/trunk_rules.tcl}
lassign [::clock_tree_nets] trunks leaves
set length 0.0
foreach net $trunks {
  set box [$net getTermBBox]
  set length [expr {$length + ([$box dx] + [$box dy]) / 1000.0}]
}
puts [format "tree: trunks %d nets, %.0f um of half-perimeter, %d leaf nets" [llength $trunks] $length [llength $leaves]]
