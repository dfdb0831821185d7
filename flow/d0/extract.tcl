# Parasitics of a routed database for the touch-up's timing: EXTRACT_SOURCE in RESULTS_DIR to b0_before.spef.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_SOURCE).odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/b0_before.spef
