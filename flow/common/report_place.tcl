# Placed figures at SS (setup) and FF (hold) with the flow SDC, ideal clocks and placement parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# SLACK
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts "figure setup_wns_ps [format %.1f [expr {[sta::worst_slack_scene $slow max] * 1e12}]]"
puts "figure setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]"
puts "figure hold_wns_ps [format %.1f [expr {[sta::worst_slack_scene $fast min] * 1e12}]]"

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end

# AREA AND DESIGN RULES
report_design_area
report_check_types -max_slew -max_capacitance -violators
