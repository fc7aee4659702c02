# Floorplan settings for the rotated-macro case, as in the flow's config.mk
export LIDAR_UTILIZATION = 52
export LIDAR_ASPECT = 1.5
export LIDAR_CORE_MARGIN = 20
export LIDAR_WEST_CHANNEL = 140
export LIDAR_EAST_CHANNEL = 140
export LIDAR_MACRO_HALO = 10
export LIDAR_SOUTH_GAP_MIN = 30
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
