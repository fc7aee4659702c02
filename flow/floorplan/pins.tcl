# Pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Orders a group of ports as valid, ready, then data bits from 0 upward.
proc ::ordered_ports {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] == 0} {
      lappend names $name
    }
  }
  set ranked {}
  foreach name $names {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
      lappend ranked [list 2 $bit $name]
    } elseif {[string match *_valid $name]} {
      lappend ranked [list 0 0 $name]
    } else {
      lappend ranked [list 1 0 $name]
    }
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {lindex $entry 2}]
  if {[llength $ordered] == 0} {
    utl::error FLW 940 "no port starts with $prefix"
  }
  return $ordered
}

# north edge: the three streams west to east, each centred over the logic it serves
set north_pitch 2.88
set north_layer Metal4
foreach {prefix share} {ret_ 0.1667 lbl_ 0.5 obj_ 0.8333} {
  set ports [::ordered_ports $prefix]
  set span [expr {([llength $ports] - 1) * $north_pitch}]
  set x [expr {round(($share * $die_width - $span / 2.0) / 0.48) * 0.48}]
  set first $x
  foreach port $ports {
    place_pin -pin_name $port -layer $north_layer -location [list $x [expr {$die_height - 0.5}]] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
  }
  puts [format "pins: %-5s %3d pins on %s, x %.2f to %.2f" $prefix [llength $ports] $north_layer $first [expr {$x - $north_pitch}]]
}

# west edge, above the west macro stack
set stack_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$die dx] / 2} {
      set stack_top [expr {max($stack_top, double([$box yMax]) / $dbu)}]
    }
  }
}
set west_ports [concat {clk rst_n ring_clk ring_rst_n ring_sin ring_sout ring_shift ring_capture ring_update test_mode scan_en} \
  [lmap bit {0 1 2 3 4 5 6 7 8} {string cat scan_in\[$bit\]}] \
  [lmap bit {0 1 2 3 4 5 6 7 8} {string cat scan_out\[$bit\]}]]
set west_pitch 5.04
set y [expr {ceil(($stack_top + 40.0) / 0.42) * 0.42}]
if {$y + [llength $west_ports] * $west_pitch > $die_height - 20.0} {
  utl::error FLW 941 "the west pins do not fit above the west stack (top at $stack_top um)"
}
foreach port $west_ports {
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 942 "port $port not found"
  }
  # The clock trunks start on Metal5, a trunk layer, at the pin.
  if {$port in {clk ring_clk}} {
    place_pin -pin_name $port -layer Metal5 -location [list 1.0 $y] -pin_size {2.0 0.8} -force_to_die_boundary
  } else {
    place_pin -pin_name $port -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  }
  set y [expr {$y + $west_pitch}]
}
puts [format "pins: west %d pins from y %.2f, above the stack top at %.2f" [llength $west_ports] [expr {ceil(($stack_top + 40.0) / 0.42) * 0.42}] $stack_top]

set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 943 "ports without a pin: [join $unplaced {, }]"
}
