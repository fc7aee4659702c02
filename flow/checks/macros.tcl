# Macro legality

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set problems {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed in place"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "$name is oriented [$inst getOrient]; only R0 and MX keep its supply pins upright"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    lassign $other_box x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend problems "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
  lappend problems "no macro in the design"
}
if {[llength $problems] > 0} {
  utl::error FLW 970 "illegal macro placement:\n[join $problems \n]"
}
puts "macros: [expr {[llength $boxes] / 2}] macros legal, R0 or MX, inside the core"
