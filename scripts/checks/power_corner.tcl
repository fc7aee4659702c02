# Power of the final layout at one corner, on the activity of a gate-level bench run

set corner $::env(POWER_CORNER)
source $::env(LIDAR_GRADE_TCL)
foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# parasitics
# The divider comes from the SPEF's header. Sign-off's is '|', since the flat
# netlist has '/' in its names.
set spef $::env(POWER_SPEF)
set divider [lindex [exec grep -m 1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# clocks and mode as sign-off reads them
set ::env(SIGNOFF_ROLE) $::grade(role,$corner)
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]

# activity
# Each line of the activity file is a net's density (transitions per second), its
# duty, and every name the net has in the netlist. Every pin on the net, and the
# port if the net has one, gets the net's activity.
proc escaped {name} {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

# Internal nets keep the netlist's escaped brackets in their names, while the nets
# of port bits do not, so a name is looked up escaped first and then as it is.
set annotated 0
set missing {}
set source [open $::env(POWER_ACTIVITY)]
while {[gets $source line] >= 0} {
  set names [lassign $line density duty]
  set found 0
  foreach name $names {
    set net [get_nets -quiet [escaped $name]]
    if {$net eq ""} {
      set net [get_nets -quiet $name]
    }
    if {$net ne ""} {
      foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
      }
      incr found
    }
    set port [get_ports -quiet $name]
    if {$port ne ""} {
      sta::set_power_pin_activity [sta::get_port_pin $port] $density $duty
      incr annotated
      incr found
    }
  }
  if {!$found} {
    lappend missing [lindex $names 0]
  }
}
close $source
set missing_count [llength $missing]
puts "activity: $annotated pins set, $missing_count nets of the activity file not in the layout"

# annotation
sta::redirect_string_begin
report_activity_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [open $::env(POWER_UNANNOTATED) w]
puts -nonewline $unannotated $annotation
puts $unannotated "Nets of the activity file not in the layout:"
foreach name $missing {
  puts $unannotated " $name"
}
close $unannotated

# power
sta::redirect_string_begin
report_power -digits 6
set power [sta::redirect_string_end]

set report [open $::env(POWER_REPORT) w]
puts $report "corner $corner"
puts $report "activity_pins_set $annotated"
puts $report "activity_nets_missing $missing_count"
foreach line [split $annotation "\n"] {
  if {[string match "*pins:*" $line]} {
    break
  }
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    puts $report "annotation $origin $count"
  }
}
puts $report $power
close $report

# instances, for a comparison with sign-off's table
set scene [sta::cmd_scene]
if {[info exists ::env(POWER_INSTANCES)]} {
  set table [open $::env(POWER_INSTANCES) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
  }
  close $table
}

# flops with the data side quiet
# Every flop pin but CLK gets zero density at its own duty, so the CLK pin's
# state-dependent tables see the same states and only the clock edges are left.
if {[info exists ::env(POWER_FLOPS)]} {
  set flops [get_cells -filter "ref_name =~ sg13g2_*df*" *]
  set full {}
  foreach inst $flops {
    lappend full [sta::instance_power $inst $scene]
  }
  # Reading an activity after a change propagates them all again, so every duty
  # is read before the first change.
  set quiet {}
  foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        lappend quiet $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0.0 $duty
  }
  set table [open $::env(POWER_FLOPS) w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
  foreach inst $flops power $full {
    set clock_only [sta::instance_power $inst $scene]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[lrange $power 0 2] [lindex $clock_only 0]] \t]
  }
  close $table
}
