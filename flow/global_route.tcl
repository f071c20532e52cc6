# Global routing capacity

# The global router already takes the grid's straps, via stacks and SRAM obstructions out of
# each layer's tracks, so the adjustments hold back only what it cannot see. Metal2 keeps half
# of its tracks for pin access, because every cell pin on Metal1 is reached through a Metal2
# via and a short Metal2 jog. Metal3 keeps 15% for the access stubs from Metal2 to the upper
# layers. Metal4 and Metal5 keep 10% for the detailed router, so that no overflow at global
# routing still leaves it room to move.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
