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

# antenna areas
# odb's Tcl interface has no getter for a pin's antenna areas, so the library
# is written back out of the database and the macro's pins are read from there.
set channel [file tempfile written]
close $channel
write_lef $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written
set start [string first "\nMACRO lidar_seg\n" $text]
set end [string first "\nEND lidar_seg\n" $text $start]
if {$start < 0 || $end < 0} {
  utl::error FLW 1016 "the written library holds no lidar_seg macro"
}
set macro [string range $text $start $end]

set areas {}
set pin ""
foreach line [split $macro \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
    dict set areas $pin {}
  } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [string match ANTENNA* [lindex $words 0]]} {
    dict lappend areas $pin [lrange $words 0 1]
  }
}
if {[dict size $areas] != [llength [$master getMTerms]]} {
  utl::error FLW 1017 "[dict size $areas] pins in the written library, [llength [$master getMTerms]] in the macro"
}

# The block ignores ret_data[23:16] and ret_data[63:46], so nothing inside
# reaches their pins and they carry no gate area.
set ignored {}
foreach {low high} {16 23 46 63} {
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend ignored "ret_data\[$bit\]"
  }
}

set stated {}
set signals 0
set largest {0 ""}
set inputs 0
set gated 0
set missing {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr signals
  set name [$mterm getName]
  set gate 0.0
  foreach keyword [lsort -unique [lmap statement [dict get $areas $name] {lindex $statement 0}]] {
    dict incr stated $keyword
  }
  foreach statement [dict get $areas $name] {
    lassign $statement keyword value
    if {$keyword eq "ANTENNAGATEAREA"} {
      set gate [expr {$gate + $value}]
    }
  }
  if {$gate > [lindex $largest 0]} {
    set largest [list $gate $name]
  }
  if {[$mterm getIoType] eq "INPUT"} {
    incr inputs
    if {$gate > 0} {
      incr gated
    } elseif {$name ni $ignored} {
      lappend missing $name
    }
  }
}
set listed [lmap {keyword count} [lsort -stride 2 $stated] {string cat "$count " $keyword}]
puts "read_lef: antenna areas on $signals signal pins, [expr {[llength $listed] ? [join $listed {, }] : {none}}]"
puts -nonewline "read_lef: $gated of $inputs input pins with gate area"
if {$gated > 0} {
  puts -nonewline [format ", the largest %.4f um2 at %s" {*}$largest]
}
puts ""
if {[llength $missing] > 0} {
  utl::error FLW 1018 "[llength $missing] input pins without gate area: [join [lrange $missing 0 9] {, }]"
}
