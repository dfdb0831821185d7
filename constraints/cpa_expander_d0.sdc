# D0 STEPPING
# C1's constraints: B0's under the port budgets that the top's context gives each partition pin. The flow copies
# this file into its results folder, so the others are found by the constraints folder's path there.
set d0_constraints [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : [file dirname [info script]]}]

# The budgets still name the two statistics outputs that the expander no longer has, since the top counts
# requests at its own port. Their lines are left out, and each must be found once.
set d0_gone {stat_request stat_rate_write}
set d0_handle [open $d0_constraints/cpa_expander_c1_loads.sdc]
set d0_kept {}
set d0_dropped 0
foreach d0_line [split [read $d0_handle] \n] {
  if {[regexp {get_ports \{([^\}]+)\}} $d0_line - d0_port] && $d0_port in $d0_gone} {
    incr d0_dropped
    continue
  }
  lappend d0_kept $d0_line
}
close $d0_handle
if {$d0_dropped != [llength $d0_gone]} {
  error "d0: $d0_dropped budget lines of gone ports found in cpa_expander_c1_loads.sdc, expected [llength $d0_gone]"
}
eval [join $d0_kept \n]

source $d0_constraints/cpa_expander_b0.sdc
source $d0_constraints/cpa_expander_c1_drivers.sdc
