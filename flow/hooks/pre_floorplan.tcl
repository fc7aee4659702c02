# Before the floorplan

source $::env(LIDAR_FLOW_DIR)/checks/sdc_names.tcl
source $::env(LIDAR_FLOW_DIR)/floorplan/outline.tcl
