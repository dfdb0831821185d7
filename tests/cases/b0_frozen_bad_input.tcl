# Turns the bank's B0 database into a bad input for the frozen check: the first macro one row higher, the first
# M6 strap of VSS removed, and the last pin shape of VDD removed. The check must fail on all three.
read_db $::env(ODB)
set block [ord::get_db_block]
set row [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + [$row getHeight]}]
    break
  }
}
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
      odb::dbSBox_destroy $box
      set removed 1
      break
    }
  }
  if {$removed} break
}
if {!$removed} { error "no M6 strap of VSS to remove" }
set pins [[$block findBTerm VDD] getBPins]
if {![llength $pins]} { error "no VDD pin to remove" }
odb::dbBPin_destroy [lindex $pins end]
write_db $::env(OUT)
