source $::env(FLOW_DIR)/common/route_pre.tcl

# The lookup's entry gates and their gated trees cross one band of the lookup, and with the replay join the bank's
# global route overflowed there by 339 on the horizontal layers (M4 123, M6 162, M2 48). With 5% of M4 to M6 held
# back it still overflowed by 22 (M2 6, M4 6, M6 8), so M4 to M6 hold none back and M2 holds 45%.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0

# Over the operand RAM, M6 keeps 35% of its tracks back. With M4 to M6 at full capacity a bank's first detailed
# route stood at 140 violations for ten iterations, every one on M5, V5 or M6 over the RAM's lower half (x 88 to
# 95 um, y 0 to 8 um), mostly shorts between signal wires on M6: the C1 operands and the output register sit along
# the south edge on both sides of the RAM, which is flush with that edge, and cross it on M6 near the pins' vias.
# Half held back overflowed the global route by 8 on M4 beside it. A region adjustment on M5 raised M5's resources
# by 59% instead of lowering them, so M5 is left alone.
set bank_oram [[ord::get_db_block] findInst u_operand_ram/u_ram]
if {$bank_oram eq "NULL"} {
  error "route_pre: no operand RAM instance u_operand_ram/u_ram"
}
set bank_oram_box [$bank_oram getBBox]
set bank_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_oram_region [list [expr {[$bank_oram_box xMin] / double($bank_dbu) - 1.0}] \
  [expr {[$bank_oram_box yMin] / double($bank_dbu)}] [expr {[$bank_oram_box xMax] / double($bank_dbu) + 1.0}] \
  [expr {[$bank_oram_box yMax] / double($bank_dbu)}]]
set_global_routing_region_adjustment $bank_oram_region -layer M6 -adjustment 0.35
