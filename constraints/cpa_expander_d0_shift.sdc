set sdc_mode shift
source [file join [file dirname [info script]] cpa_expander_d0.sdc]
