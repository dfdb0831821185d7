source $::env(FLOW_DIR)/common/route_pre.tcl

# The lookup's entry gates and their gated trees cross one band of the lookup, and with the replay join the bank's
# global route overflowed there by 339 on the horizontal layers (M4 123, M6 162, M2 48). With 5% of M4 to M6 held
# back it still overflowed by 22 (M2 6, M4 6, M6 8), so M4 to M6 hold none back and M2 holds 45%.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0

# Over the operand RAM, M5 and M6 keep half their tracks back. Its 150 pins sit on one M4 edge of a 16.8 um high
# macro and leave by V4 and M5, and at full capacity the global route sent so many wires over it that a bank's
# first detailed route stood at 140 violations for ten iterations, all on M5, V5 and M6 over the RAM's lower half
# (x 88 to 95 um, y 0 to 8 um), mostly shorts between signal wires on M6.
set bank_oram [[ord::get_db_block] findInst u_operand_ram/u_ram]
if {$bank_oram eq "NULL"} {
  error "route_pre: no operand RAM instance u_operand_ram/u_ram"
}
set bank_oram_box [$bank_oram getBBox]
set bank_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_oram_region [list [expr {[$bank_oram_box xMin] / double($bank_dbu) - 1.0}] \
  [expr {[$bank_oram_box yMin] / double($bank_dbu)}] [expr {[$bank_oram_box xMax] / double($bank_dbu) + 1.0}] \
  [expr {[$bank_oram_box yMax] / double($bank_dbu)}]]
foreach layer {M5 M6} {
  set_global_routing_region_adjustment $bank_oram_region -layer $layer -adjustment 0.5
}
