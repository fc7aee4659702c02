# Die and core from the synthesized area

# ABC's buffers are still in the netlist here and are removed after the floorplan
# is made, so we leave them out of the area that sizes the core.
set cell_area 0.0
set macro_area 0.0
set buffer_area 0.0
set buffer_count 0
set cell_count 0
set buffer_masters {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {![dict exists $buffer_masters $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set buffer_masters $name [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
  }
  if {[dict get $buffer_masters $name]} {
    set buffer_area [expr {$buffer_area + $area}]
    incr buffer_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$macro_area == 0.0} {
  utl::error FLW 901 "no macros in the synthesized netlist"
}

# 1.5:1 die whose core holds the cells and macros at the target utilization
set utilization [expr {$::env(LIDAR_UTILIZATION) / 100.0}]
set aspect $::env(LIDAR_ASPECT)
set margin $::env(LIDAR_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set linear [expr {2.0 * $margin * (1.0 + $aspect)}]
set height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]

# core on whole sites and rows, die on the routing grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set core_height [expr {round(($height - 2.0 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set sized_die [format "%.2f x %.2f" $die_width $die_height]

# A die fixed by the chip's floorplan takes the place of the sized one
if {[info exists ::env(LIDAR_DIE_SIZE)] && $::env(LIDAR_DIE_SIZE) ne ""} {
  lassign $::env(LIDAR_DIE_SIZE) die_width die_height
  set core_width [expr {$die_width - 2.0 * $margin_x}]
  set core_height [expr {$die_height - 2.0 * $margin_y}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
  "standard cells without buffers, um2" [format %.0f $cell_area] \
  "standard cells" $cell_count \
  "ABC buffers, um2" [format %.0f $buffer_area] \
  "ABC buffers" $buffer_count \
  "macros, um2" [format %.0f $macro_area] \
  "target utilization, %" $::env(LIDAR_UTILIZATION) \
  "core, um" [format "%.2f x %.2f" $core_width $core_height] \
  "die sized at that utilization, um" $sized_die \
  "die, um" [format "%.2f x %.2f" $die_width $die_height] \
  "die aspect" [format %.3f [expr {$die_width / $die_height}]] \
  "utilization at floorplan, %" [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
  puts [format "outline: %-38s %s" $label $value]
  puts $report [format "%-38s %s" $label $value]
}
close $report
