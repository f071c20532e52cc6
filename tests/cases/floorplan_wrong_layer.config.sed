# Signals allowed on TopMetal1
s/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = TopMetal1/
