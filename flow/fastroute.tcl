# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
# The lower layers keep room for pin access, and the upper ones take the long
# buses between the channels.
set_global_routing_layer_adjustment Metal2-Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
