# Global route layers

# Route signals on M2 to M7 and clocks on M4 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep tracks back for detailed routing
# M2 and M3 hold the cell pins and the M2 rails, so they keep the most. M6
# and M7 carry the long buses over the macros, where no pin needs access,
# and the stock 25% there left the row gaps of the slot array overflowing.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.30
# M4 keeps less than M5, because the last gcell edges over capacity after
# the hold repairs of run full-3 were all on M4, next to the macro pins.
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10
