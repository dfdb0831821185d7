# Turns a placed bank into a bad input for the floorplan check: a macro turned R180, unfixed and moved off the
# row grid and the die, and one L2 pin moved to the west edge. The check must fail on it.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED; $inst setOrient R180; set box [$inst getBBox]; $inst setLocation [expr {[$box xMin] + 3000}] [expr {[$box yMin] + 100}]; break }
}
set bterm [$block findBTerm "l2_data\[5\]"]
foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { set layer [$box getTechLayer] } ; odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 10000 100 10048
$bpin setPlacementStatus PLACED
write_db $::env(OUT)
