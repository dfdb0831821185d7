source $::env(FLOW_DIR)/common/route_pre.tcl

# The lookup's entry gates and their gated trees cross one band of the lookup, and with the replay join the bank's
# global route overflowed there by 339 on the horizontal layers (M4 123, M6 162, M2 48). M4 to M6 keep 5% of
# their tracks back instead of 15%.
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.05
