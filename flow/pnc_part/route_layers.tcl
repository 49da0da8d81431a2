# ROUTING LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# The placed design's trial route found its tightest spots at the south pins of the middle gap, on M2
# and M3 below the pin row, and over the middle macro columns, where the buses cross on M5 and M6 (96 to
# 101% of easy capacity at the stock 0.25 on every layer). M2 keeps 40% of its tracks back for the
# cells' pin access, M3 a third for the pin row, and M4 to M6 only a fifth, since a quarter of M5 and M6
# is already taken by the straps that the grid draws. With half of M2 held back, one gcell edge at the
# south-east pins stayed one track over.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2
