# SRAM CLOCK PINS
foreach {iterm register_pin} $::sram_clock_pins {
  $iterm connect [$register_pin getNet]
}
global_connect

# PORT BUDGETS AFTER THE TREE
# The SDC is read again so that at_mean_arrival takes its reference register from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
