# Clock gate cells

# sg13g2_slgcp_1 stays on the platform's do-not-use list, so no tool adds one.
# The list is lifted only for the cells inside lidar_cg: any other instance of
# the cell stops the flow.
source $::env(LIDAR_FLOW_DIR)/floorplan/hierarchy.tcl
set wrappers [::module_instances {lidar_cg}]
set gates 0
set strays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {[::inside_any [$inst getName] $wrappers]} {
    incr gates
  } else {
    lappend strays [$inst getName]
  }
}
if {[llength $strays] > 0} {
  utl::error FLW 915 "sg13g2_slgcp_1 outside lidar_cg: [join $strays {, }]"
}
puts "clock gates: $gates sg13g2_slgcp_1 cells, all inside [llength $wrappers] lidar_cg wrappers"
