# Before detailed routing: the trunks that the trunk pass routed (end of the
# global routing stage) held as fixed wiring. Their guides were cut back in
# that pass, so a trunk left without wire is routed from those.
source $::env(LIDAR_FLOW_DIR)/route/trunk_hold.tcl
::trunk_hold [ord::get_db_block]
