# DEF of the placed design, for the floorplan check

read_db $::env(LIDAR_ODB)
write_def $::env(LIDAR_DEF)
