# Clock power estimate at the typical corner, on a sign-off run's activity

source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,typ) {
  read_liberty $lib
}
read_db $::env(LIDAR_ODB)
set ::env(SIGNOFF_ROLE) typical
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set parasitics placement
if {[info exists ::env(LIDAR_PARASITICS)] && $::env(LIDAR_PARASITICS) eq "global_routing"} {
  set parasitics global_routing
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.80E-04
  suppress_message EST 26
}
estimate_parasitics -$parasitics
set block [ord::get_db_block]
puts "power: typical, $parasitics parasitics, $::env(LIDAR_ODB)"

# Every pin that the sign-off simulation named keeps its toggle density and
# duty. Tree cells differ between layouts, so each pin of the tree takes those
# of its root instead, the clock port or the gate's output.
namespace eval ::so {}
source $::env(LIDAR_ACTIVITY)
proc ::activity_key {inst pin} {
  return "[string map {/ . \\ {}} $inst].$pin"
}
set annotated 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set key [::activity_key $name $pin]
    if {[info exists ::so::activity($key)]} {
      lassign $::so::activity($key) density duty
      set_power_activity -pins [get_pins $name/$pin] -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
}
puts "power: $annotated pins annotated from the simulation"

set roots {}
foreach port {clk ring_clk} {
  lappend roots [[$block findBTerm $port] getNet] $::so::activity($port)
}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
    lappend roots [[$inst findITerm GCLK] getNet] $::so::activity([::activity_key [$inst getName] GCLK])
  }
}

# tree pins from their root, with power by root and cell
set tree_pins 0
set cells {}
foreach {net activity} $roots {
  lassign $activity density duty
  set root [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "gates"}]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      set kind [expr {[regexp {clkload} [$inst getName]] ? "load" : [regexp {delaybuf} [$inst getName]] ? "delay" : "tree"}]
      dict lappend cells "$root $kind $master" [$inst getName]
      foreach pin [$inst getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        set_power_activity -pins [get_pins [$inst getName]/[[$pin getMTerm] getName]] \
          -density [expr {$density * 1e-9}] -duty $duty
        incr tree_pins
        if {[$pin isOutputSignal]} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
}
puts "power: $tree_pins tree pins annotated from their root"

report_power -digits 4
foreach key [lsort [dict keys $cells]] {
  set total 0.0
  foreach name [dict get $cells $key] {
    set total [expr {$total + [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]}]
  }
  puts [format "power: %-36s %5d cells %7.3f mW" $key [llength [dict get $cells $key]] [expr {$total * 1e3}]]
}
