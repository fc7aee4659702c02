# Bad case: the ring_clk trunk loses its rule and is rerouted on Metal2 and Metal3

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [[$block findBTerm ring_clk] getNet]
$net setNonDefaultRule NULL

# old wire out
set wire [$net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
set wire [odb::dbWire_create $net]

# A star from the port: Metal3 across to each load, Via2, then Metal2 to the pin
set port_box [lindex [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBoxes] 0]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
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
