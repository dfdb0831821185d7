# Turns a placed bank into a bad input for the floorplan check's listed misses: standard cells are removed until the
# cells fill the planned 54% of the free core, so a utilization that is listed as a miss is met. The check must
# fail on it when LISTED_MISSES names utilization.
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set macro_area 0.0
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin])}]
  } elseif {![$master isFiller]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set goal [expr {0.54 * ([$core dx] * double([$core dy]) - $macro_area)}]
set removed 0
foreach inst $cells {
  if {$cell_area <= $goal} {
    break
  }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area - [$master getWidth] * double([$master getHeight])}]
  odb::dbInst_destroy $inst
  incr removed
}
if {$cell_area > $goal} {
  error "floorplan_thinned: could not reach 54%"
}
puts "floorplan_thinned: $removed cells removed"
write_db $::env(OUT)
