# Before detailed placement

source $::env(LIDAR_FLOW_DIR)/place/fences.tcl
