# Port slacks of the block, flat or through its timing models, at one corner

# The flat side reads sign-off's export of the layout with its parasitics and
# the functional constraints; the model side reads the late and early models
# under a chip netlist that only wires the ports through. Both then take the
# same port constraints: a zero delay on each pin's clock, an sg13g2_buf_4 on
# every data input, one load on every output and one transition on the clock
# pins. The load and the transition lie between points of the models' tables,
# so that their interpolation is checked too. One corner a session, as
# sign-off times.
set side $::env(LIDAR_PAIR_SIDE)
set corner $::env(LIDAR_CORNER)
source $::env(LIDAR_GRADE_TCL)
set load 0.050
set clock_transition 0.25

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

set inputs {}
set outputs {}
set channel [open $::env(LIDAR_PAIR_PLAN)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line kind pin clock
  switch $kind {
    input {lappend inputs $pin $clock}
    output {lappend outputs $pin $clock}
    default {
      puts "pair: unreadable plan line: $line"
      exit 1
    }
  }
}
close $channel

set out [open $::env(LIDAR_PAIR_OUT) w]
if {$side eq "flat"} {
  foreach lib $::grade(liberty,$corner) {
    read_liberty $lib
  }
  read_db $::env(LIDAR_ODB)
  set ::env(SIGNOFF_ROLE) $::grade(role,$corner)
  set ::env(SIGNOFF_MODE) func
  set ::env(LIDAR_TIMING_MODEL) 1
  unset -nocomplain ::env(LIDAR_SCAN_EN_FREE)
  set ::clock_tree_built 1
  read_sdc flow/sdc/func.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set_clock_uncertainty 0 [all_clocks]
  # The models time rst_n without its bound, and give it no hold arc, since
  # the constraints leave its hold to the reset synchronizer.
  unset_path_exceptions -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    puts $out "clock [get_name $clock] [get_property $clock period] $source"
  }
} elseif {$side eq "model"} {
  # the cell library for the chip's drivers, then the block's models
  read_liberty [lindex $::grade(liberty,$corner) 0]
  read_liberty -max $::env(LIDAR_LATE)
  read_liberty -min $::env(LIDAR_EARLY)
  read_verilog $::env(LIDAR_WRAPPER)
  link_design lidar_seg_chip
  set channel [open $::env(LIDAR_PAIR_CLOCKS)]
  foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 0] eq "clock"} {
      lassign $line - name period source
      create_clock -name $name -period $period [get_ports $source]
    }
  }
  close $channel
  if {[llength [all_clocks]] == 0} {
    puts "pair: no clocks from the flat side"
    exit 1
  }
  set_propagated_clock [all_clocks]
} else {
  puts "pair: side $side is neither flat nor model"
  exit 1
}

foreach clock [all_clocks] {
  set_input_transition $clock_transition [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
}
foreach {pin clock} $inputs {
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $pin]
}
foreach {pin clock} $outputs {
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $pin]
  set_load $load [get_ports $pin]
}

# OpenSTA adds a port's load to its net's parasitics as it reads them, so they
# are read after the loads.
if {$side eq "flat"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(LIDAR_SPEF)] 1]
  read_spef $::env(LIDAR_SPEF)
  sta::set_path_divider /
}

foreach {kind pins} [list input $inputs output $outputs] {
  foreach {pin clock} $pins {
    foreach analysis {max min} {
      if {$kind eq "input"} {
        set ends [find_timing_paths -path_delay $analysis -from [get_ports $pin] -to [get_clocks $clock]]
      } else {
        set ends [find_timing_paths -path_delay $analysis -from [get_clocks $clock] -to [get_ports $pin]]
      }
      set slack [expr {[llength $ends] > 0 ? [ns [[lindex $ends 0] slack]] : "none"}]
      puts $out "slack $pin $analysis $slack"
    }
  }
}
close $out
puts "pair: $side side at $corner, [expr {[llength $inputs] / 2}] inputs and [expr {[llength $outputs] / 2}] outputs"
