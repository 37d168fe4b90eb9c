# GLOBAL ROUTE LAYERS
# The platform reserves 0.25 of every layer. With it the route after the tree used 54% of M2, 56%
# of M3, 42% of M4, 23% of M5 and 12% of M6, and the detailed route's markers were nearly all on
# M2, where the cells' pins are reached. M2 and M3 keep more of their tracks free for pin access,
# so that the router moves the longer wiring up to M4 to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
