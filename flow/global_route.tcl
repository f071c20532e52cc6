# Global routing capacity

# Keep half of Metal2 free of global routes for pin access. Metal3 to Metal5 carry the buses out
# of the SRAM channels and along the corridors, where no cell pin needs them, so they keep all or
# nearly all of their tracks. The detailed router finishes this block in under a minute with no
# violation; with Metal4 held at 0.15 the global router left about 100 tracks short.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0
set_global_routing_layer_adjustment Metal5 0
