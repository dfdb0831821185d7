# The flow copies this file into its results folder, so the constraints that D0 keeps are found by the
# constraints folder's path. They are C1's: B0's under the port budgets that the top's context gives each pin.
source $::env(CONSTRAINTS_DIR)/cpa_bank_c1.sdc
