set sdc_mode func
source [file join [file dirname [info script]] cpa_bank_c1.sdc]
