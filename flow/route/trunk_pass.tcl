# Clock trunks routed on the global-route database, in a session of their own

read_db $::env(LIDAR_ODB)
source $::env(LIDAR_FLOW_DIR)/route/trunk_route.tcl
write_db $::env(LIDAR_ODB)
