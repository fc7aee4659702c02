# Antenna diodes on the clock trunks

# Trunk nets are routed on Metal4 and Metal5 at double width in a pass of
# their own and held as fixed wiring afterwards, so the antenna repairs of
# global and detailed routing never see them. With buffers 250 um apart and
# sg13g2_buf_2 leaf buffers (0.213 um2 of gate), run r16 broke the kit's
# ratio of 200 on 12 trunk nets, up to 314 at a leaf buffer and 310 at the
# root buffers behind 1,083 um of Metal5 from the clk pin.
#
# Each trunk sink whose straight distance to the net's driver, as trunk wire,
# would reach LIDAR_TRUNK_ANTENNA_RATIO times its gate area gets an
# sg13g2_antennanp beside it. The ratio is half the kit's limit, since a
# trunk's Metal4 piece into a pin can run longer than the straight line.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(LIDAR_TRUNK_ANTENNA_RATIO)

# gate area of each cell input, from the cell LEF
set gate_area {}
foreach lef $::env(SC_LEF) {
  set file [open $lef]
  set macro ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
      dict set gate_area $macro/$pin $area
    }
  }
  close $file
}

proc ::pin_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} {
    continue
  }
  set width [expr {double([[$rule getLayerRule [[ord::get_db_tech] findLayer Metal4]] getWidth]) / $dbu}]

  set driver ""
  foreach bterm [$net getBTerms] {
    set driver [::pin_centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [::pin_centre [$iterm getBBox]]
    }
  }
  if {$driver eq ""} {
    error "trunk antennas: [$net getName] has no driver"
  }

  set guarded 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $gate_area $key]} {
      error "trunk antennas: no gate area for $key"
    }
    lassign [::pin_centre [$iterm getBBox]] x y
    set distance [expr {(abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1])) / double($dbu)}]
    if {$distance * $width < $limit * [dict get $gate_area $key]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master "trunk_diode_$diodes"]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[$inst getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
    set guarded 1
  }
  incr nets $guarded
}
puts "trunk antennas: $diodes diodes on $nets trunk nets"

global_connect
detailed_placement
check_placement -verbose
