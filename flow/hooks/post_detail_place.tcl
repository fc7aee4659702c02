# After detailed placement

source $::env(LIDAR_FLOW_DIR)/place/repair_timing.tcl
source $::env(LIDAR_FLOW_DIR)/checks/macros.tcl
source $::env(LIDAR_FLOW_DIR)/checks/constraints.tcl
