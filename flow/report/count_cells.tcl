# Cell count of a database, buffers apart

source $::env(LIDAR_GRADE_TCL)
foreach lib $::grade(liberty,slow) {
  read_liberty $lib
}
read_db $::env(LIDAR_ODB)

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set kinds {macro flop latch clock_gate buffer inverter tie logic}
foreach kind $kinds {
  set count($kind) 0
  set area($kind) 0.0
}
set kind_of {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kind_of $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$lib_cell eq ""} {
      utl::error FLW 920 "$name has no Liberty view"
    } elseif {[string match {sg13g2_*lgcp_*} $name]} {
      set kind clock_gate
    } elseif {[string match {sg13g2_*df*} $name]} {
      set kind flop
    } elseif {[string match {sg13g2_dl[hl]*} $name]} {
      set kind latch
    } elseif {[get_property $lib_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $lib_cell is_inverter]} {
      set kind inverter
    } elseif {[string match {sg13g2_tie*} $name]} {
      set kind tie
    } else {
      set kind logic
    }
    dict set kind_of $name $kind
  }
  set kind [dict get $kind_of $name]
  incr count($kind)
  set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Logic cells are every standard cell but buffers and ties, as the size limit counts them.
set logic_count 0
set logic_area 0.0
foreach kind {flop latch clock_gate inverter logic} {
  incr logic_count $count($kind)
  set logic_area [expr {$logic_area + $area($kind)}]
}

set report [open $::env(LIDAR_REPORT) w]
foreach out [list stdout $report] {
  puts $out [format "%-12s %8s %12s" kind cells "area um2"]
  foreach kind $kinds {
    puts $out [format "%-12s %8d %12.0f" $kind $count($kind) $area($kind)]
  }
  puts $out [format "%-12s %8d %12.0f" "logic cells" $logic_count $logic_area]
}
close $report
