# Routing layers and their capacity

# Route signals on Metal1 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep part of each layer's tracks out of the capacity that placement and
# global routing count on
# Metal1 holds the rails and the cells' pins, and a crowded Metal2 slows
# detailed routing, so the lower layers keep the larger reserve. The page
# table's lookup logic needs more than the usual 0.65 on Metal2 and 0.15 on
# Metal4 and Metal5 leave, with which its bands ran over by a track or two.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.1
