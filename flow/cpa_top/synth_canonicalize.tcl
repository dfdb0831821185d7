# The partitions stay black boxes. Slang gives their instances the partitions' local parameters, which the
# netlist readers reject, and a hardened partition takes none: remove them.
set dump $::env(OBJECTS_DIR)/partition_cells.il
tee -q -o $dump dump t:cpa_bank t:cpa_expander
set handle [open $dump]
set names {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*parameter \\(\S+) } $line -> name]} { lappend names $name }
}
close $handle
foreach name [lsort -unique $names] {
  setparam -unset $name t:cpa_bank t:cpa_expander
}
