# Signal layers for the router and the routability-driven placer; the per-layer capacity for global routing
# is set just before it (flow/route/pre_global_route.tcl), so that the placer does not inflate cells by it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
