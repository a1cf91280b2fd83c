# routing reserve by layer
# The detailed router needs most room where cell pins and vias crowd the lower layers. Over the macros only M5
# and M6 are free, and the pins of each facing pair leave their gap on them, so the upper layers keep less back.
# The supply straps on M5 and M6 are already counted as blockages.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.05
