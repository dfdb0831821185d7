# The flow copies this file into its results folder, so the B0 constraints that D0 keeps are found by the
# constraints folder's path.
source $::env(CONSTRAINTS_DIR)/cpa_top_b0.sdc
