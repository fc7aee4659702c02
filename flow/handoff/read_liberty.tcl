# The timing models as the chip's timer reads them

# report_lib_cell crashes on this OpenSTA at the clock tree path arcs, which
# have no related pin, so the pins and arcs are counted here instead.
foreach view [concat {*}[lmap corner $::env(LIDAR_CORNERS) {list $corner ${corner}_min}]] {
  set file [file join $::env(LIDAR_VIEWS) lidar_seg_$view.lib]
  read_liberty $file
  set name lidar_seg_$view/lidar_seg
  set cell [get_lib_cells -quiet $name]
  if {$cell eq ""} {
    puts "read_liberty: $file holds no cell $name"
    exit 1
  }

  # pins
  set directions {}
  foreach pin [get_lib_pins $name/*] {
    if {![$pin is_bus]} {
      dict incr directions [get_property $pin direction]
    }
  }
  puts "read_liberty: $name from [file tail $file], pin bits [join [lmap {key count} $directions {string cat "$count $key"}] {, }]"

  # arcs
  set roles {}
  set related {}
  foreach arcs [lindex [get_timing_edges -of_objects $cell] 0] {
    set role [$arcs role]
    dict incr roles $role
    if {[$arcs from] ne "NULL"} {
      dict set related [[$arcs from] name] 1
    }
  }
  if {[dict size $roles] == 0} {
    puts "read_liberty: $name has no timing arcs"
    exit 1
  }
  puts "read_liberty: $name arcs [join [lmap {key count} $roles {string cat "$count $key"}] {, }]"
  puts "read_liberty: $name arcs relate to [join [lsort [dict keys $related]] {, }]"
}
