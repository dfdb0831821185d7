source $::env(FLOW_DIR)/common/route_pre.tcl

# The lookup's entry gates and their gated trees cross one band of the lookup, and with the replay join the bank's
# global route overflowed there by 339 on the horizontal layers (M4 123, M6 162, M2 48). With 5% of M4 to M6 held
# back it still overflowed by 22 (M2 6, M4 6, M6 8), so M4 to M6 hold none back and M2 holds 45%.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0
