# After detailed routing and its antenna repairs: the held trunks back to
# their own wires (flow/route/trunk_hold.tcl)
source $::env(LIDAR_FLOW_DIR)/route/trunk_hold.tcl
::trunk_release [ord::get_db_block]
