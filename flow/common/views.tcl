# Timing view of the routed partition for the one corner in CORNERS, and its LEF abstract. The SDC is read
# without the driving cell on the inputs, which write_timing_model would otherwise add to every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set sdc_mode view
source $::env(FLOW_SDC)
# A view from before routing, for a trial of the top only, takes placement parasitics and, before the tree,
# ideal clocks.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
if {![string match {[123]_*} $::env(VIEW_SOURCE)]} {
  set_propagated_clock [all_clocks]
}

# The top adds its own tree ahead of the partition's clock pin.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set out [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $::env(RESULTS_DIR)}]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
