# The placer's reserves left overflow where the middle band meets the
# corners of u_resid0 and the spine, so the global route keeps less.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
