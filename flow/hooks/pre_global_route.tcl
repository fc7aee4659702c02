# Before global routing

source $::env(LIDAR_FLOW_DIR)/route/layer_adjustment.tcl
source $::env(LIDAR_FLOW_DIR)/place/fences.tcl
