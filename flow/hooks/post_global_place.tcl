# After global placement

source $::env(LIDAR_FLOW_DIR)/place/fences.tcl
::evict_from_fences
source $::env(LIDAR_FLOW_DIR)/place/scan_stitch.tcl
source $::env(LIDAR_FLOW_DIR)/checks/constraints.tcl
