# Global route preparation

# Route signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5

# Keep room on the lower metals for the router's own use
# Higher values on Metal2 and Metal3 left the mouth of the channel between the elastic
# store macros short of tracks.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
