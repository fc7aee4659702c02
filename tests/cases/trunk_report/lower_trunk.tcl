# Bad case: a trunk loses its rule and is rerouted on Metal2 and Metal3
#
# CHECK_TRUNK picks it: ring_clk, the trunk from that port, or gate, the
# busiest net into a clock gate's CLK pin with no buffer of its own, which is a
# trunk only for the buffers below the gate.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(CHECK_TRUNK) eq "ring_clk"} {
  set net [[$block findBTerm ring_clk] getNet]
} elseif {$::env(CHECK_TRUNK) eq "gate"} {
  set net NULL
  set most 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      continue
    }
    set candidate [[$inst findITerm CLK] getNet]
    if {$candidate eq "NULL" || [llength [$candidate getBTerms]] > 0} {
      continue
    }
    set buffers 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {$buffers == 0 && [llength [$candidate getITerms]] > $most} {
      set net $candidate
      set most [llength [$candidate getITerms]]
    }
  }
  if {$net eq "NULL"} {
    puts stderr "error: no clock gate's input net is free of buffers"
    exit 1
  }
} else {
  puts stderr "error: CHECK_TRUNK is ring_clk or gate"
  exit 1
}
set port_net [expr {[llength [$net getBTerms]] > 0}]
$net setNonDefaultRule NULL

# old wire out
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]

# A star from the port or the driver: Metal3 across to each load, Via2, then
# Metal2 to the pin
if {$port_net} {
  set start_box [lindex [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBoxes] 0]
} else {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set start_box [$iterm getBBox]
    }
  }
}
set start_x [expr {([$start_box xMin] + [$start_box xMax]) / 2}]
set start_y [expr {([$start_box yMin] + [$start_box yMax]) / 2}]
set metal2 [$tech findLayer Metal2]
set metal3 [$tech findLayer Metal3]
set via2 [$tech findVia Via2_YX]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $encoder newPath $metal3 ROUTED
  $encoder addPoint $start_x $start_y
  $encoder addPoint $x $start_y
  $encoder addTechVia $via2
  $encoder addPoint $x $y
}
$encoder end

write_db $::env(CHECK_BAD_ODB)
set note [open $::env(CHECK_NOTE) w]
puts $note [$net getName]
close $note
puts "[$net getName]: clock_trunk removed, rerouted on Metal2 and Metal3 to [llength [$net getITerms]] pins"
