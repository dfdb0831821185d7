source $::env(FLOW_DIR)/common/route_pre.tcl

# D0's lane buffer of eight requests fills the expander's free core to 60.8% once placed, and the placer packs the
# lane buffer and lane 3 into the band above the rate RAMs at about 90%. With the flow's 15% of M4 to M6 held back
# the global route overflowed by 169 there (M2 17, M3 12, M4 46, M5 79, M6 15) after 30 extra iterations, and with
# 8% by 91 (M5 90). With none of M4 to M6 held back and 45% of M2, as in the bank, it clears in 5.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0
