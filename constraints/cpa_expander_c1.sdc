# C1 STEPPING
# The B0 constraints under the port budgets that the top's context gives each partition pin.
source [file join [file dirname [info script]] cpa_expander_c1_loads.sdc]
source [file join [file dirname [info script]] cpa_expander_b0.sdc]
source [file join [file dirname [info script]] cpa_expander_c1_drivers.sdc]
