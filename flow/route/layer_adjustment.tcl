# Global routing adjustments

# Crowding Metal2 slows detailed routing most, so it gets the largest share of
# its capacity held back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
