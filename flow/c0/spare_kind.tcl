# A net that a tie cell of the cluster drives alone.
proc cluster_tie {net cluster} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [$iterm getInst] }
  }
  return [expr {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]]
    && [string match ${cluster}_* [[lindex $drivers 0] getName]]}]
}

# A cell of a spare cluster: spare_tie for its ties, spare_used once a metal change has taken it into the logic
# (its output drives a cell or a port, or an input has left the cluster's ties), else spare. Other cells: "".
proc spare_kind {inst} {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} { return "" }
  if {[string match TIE* [[$inst getMaster] getName]]} { return spare_tie }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net [$iterm getNet]
    if {[$mterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { return spare_used }
    } elseif {![cluster_tie $net $cluster]} {
      return spare_used
    }
  }
  return spare
}
