# Before global routing

source $::env(LIDAR_FLOW_DIR)/route/layer_adjustment.tcl

# Trunk nets of both clocks stay on Metal4 and Metal5. The global router gives
# the clock range to non-leaf clock nets only, so leaf nets stay on the signal
# layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5

source $::env(LIDAR_FLOW_DIR)/place/fences.tcl
source $::env(LIDAR_FLOW_DIR)/route/trunk_antennas.tcl
source $::env(LIDAR_FLOW_DIR)/route/macro_antennas.tcl

# The fences have served placement and the tree. Antenna repair at global
# routing sets diodes beside the gates they guard, and its legalizer could not
# place five of them beside lane cells while the exclusive regions stood
# (DPL-0036, run r07), so the fences are checked and dissolved here.
source $::env(LIDAR_FLOW_DIR)/route/release_groups.tcl
