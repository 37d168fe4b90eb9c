# GLOBAL ROUTE LAYERS
# M2 and M3 keep the platform's 0.25, because they reach the standard-cell pins. M4 to M6 carry
# none, and the straps on M5 and M6 are already taken out as blockages. With 0.20 on M4 and 0.15
# on M5 and M6 the route after the clock tree still overflowed about 8,800 times after ten
# iterations, nearly all of it over the rotator slot and the register file columns, so M4 keeps
# 0.05 and M5 and M6 keep nothing.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.0
set_global_routing_layer_adjustment M6 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
