# Bad case: a new net's Metal4 wire, 2 um long, runs beside the middle of the longest
# Metal4 trunk segment, 0.25 um from its edge (under the rule's 0.42 um, over the
# layer's 0.21 um)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal4 [$tech findLayer Metal4]

# longest Metal4 segment of a clock_trunk net
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set trunk ""
set longest 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk" || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set drawn [$shape cget -shape]
      if {[$drawn isVia] || [$drawn getTechLayer] ne $metal4} {
        continue
      }
      if {[$drawn getDY] > $longest} {
        set longest [$drawn getDY]
        set trunk $net
        set edge [list [$drawn xMax] [$drawn yMin] [$drawn yMax]]
      }
    }
  }
}
if {$trunk eq "" || $longest < 4 * $dbu} {
  puts stderr "error: no clock_trunk net has a Metal4 segment of 4 um or more"
  exit 1
}

# neighbor wire
# It stays clear of the segment's ends, where the trunk's via pads sit, so that
# the segment's edge is the trunk's nearest shape.
lassign $edge x_edge y_min y_max
set gap [expr {$dbu / 4}]
set x [expr {$x_edge + $gap + [$metal4 getWidth] / 2}]
set y_middle [expr {($y_min + $y_max) / 2}]
set neighbor [odb::dbNet_create $block trunk_neighbor]
set wire [odb::dbWire_create $neighbor]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $metal4 ROUTED
$encoder addPoint $x [expr {$y_middle - $dbu}]
$encoder addPoint $x [expr {$y_middle + $dbu}]
$encoder end

write_db $::env(CHECK_BAD_ODB)
set note [open $::env(CHECK_NOTE) w]
puts $note [join [list [$trunk getName] [$neighbor getName]] \t]
close $note
puts "[$neighbor getName]: Metal4 wire [format %.2f [expr {$gap / double($dbu)}]] um beside [$trunk getName] at x [format %.3f [expr {$x_edge / double($dbu)}]] um, y [format %.3f [expr {$y_middle / double($dbu)}]] um"
