# Global routing capacity

# Keep most of Metal2 free of global routes for pin access. Metal3 and Metal5 carry the read
# data out of the SRAM channels, where no cell pins need them, so they keep most of their
# tracks; the detailed router still finishes these in under a minute.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0
