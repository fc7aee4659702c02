# After detailed placement

source $::env(LIDAR_FLOW_DIR)/checks/macros.tcl
source $::env(LIDAR_FLOW_DIR)/checks/constraints.tcl
