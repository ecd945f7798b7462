# Metal2 and Metal3 carry the pin access and the short nets, so they keep
# more room for detailed routing than the upper layers. These reserves are
# stored at the floorplan and steer the placer, and route_layers.tcl lowers
# them for the global route itself.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# the clock trunk and the upper tree levels stay on Metal4 and Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
