# After the floorplan

source $::env(LIDAR_FLOW_DIR)/checks/clock_gates.tcl
source $::env(LIDAR_FLOW_DIR)/floorplan/scan_replace.tcl
