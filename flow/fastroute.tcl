# Routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Layer adjustments
# Metal2 and Metal3 keep about a quarter of their room for pin access, because a
# crowded Metal2 slows the detailed router. The memories block Metal1 to
# Metal4, so every vertical route between the strips runs in the channels and
# the centre column, and larger cuts there overflowed (0.65 and 0.5 left 560
# tracks over).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
