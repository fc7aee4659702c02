# The abstract as the chip reads it

read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $::env(LIDAR_LEF)
set master [[ord::get_db] findMaster lidar_seg]
if {$master eq "NULL"} {
  utl::error FLW 1004 "$::env(LIDAR_LEF) holds no lidar_seg macro"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "read_lef: %s, class %s, %.2f x %.2f um" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]

# pins by use, direction and layer
set groups {}
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  set key "[string tolower [$mterm getSigType]] [string tolower [$mterm getIoType]] on [join [dict keys $layers] /]"
  dict incr groups $key
}
puts "read_lef: [llength [$master getMTerms]] pins"
dict for {key count} $groups {
  puts "read_lef:   $count $key"
}

set obstructed {}
foreach box [$master getObstructions] {
  dict set obstructed [[$box getTechLayer] getName] [format "%.2f %.2f %.2f %.2f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
dict for {layer box} $obstructed {
  puts "read_lef: obstruction on $layer, $box"
}
if {[dict size $obstructed] == 0 || [llength [$master getMTerms]] == 0} {
  utl::error FLW 1005 "the abstract has no pins or no obstructions"
}
