# Global-route layer adjustments and routing layers of the flow, for an ECO's incremental route
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUSTMENT_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUSTMENT_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(GRT_ADJUSTMENT_UPPER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(CLOCK_MAX_ROUTING_LAYER)
