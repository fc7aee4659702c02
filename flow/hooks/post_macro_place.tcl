# After macro placement

source $::env(LIDAR_FLOW_DIR)/checks/macros.tcl
source $::env(LIDAR_FLOW_DIR)/floorplan/pins.tcl
