# ROUTING LAYERS
# Signals run on M2 to M7. M8 and M9 carry the mesh alone.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)

# LAYER ADJUSTMENTS
# The stripe's tightest spot, beside the register files, asked for 94% of what detailed routing can fill
# at the stock 0.25 on every layer. M2 keeps 40% of its tracks back for the cells' pin access and M3 a
# third. Over the partitions only M7 is open, between the straps, so it keeps a fifth, as M4 to M6 do.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
