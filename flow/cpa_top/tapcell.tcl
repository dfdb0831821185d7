source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# NARROW ROWS
# tapcell leaves rows of the ingress, egress and spine strips without a tap where they are shorter than 14 um.
# Each such row gets one at its west end, which covers the whole strip's width.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1 }
    }
  }
  if {$covered || [$box dx] < $tap_width} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_NARROW_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "tapcell: $added taps added in narrow rows"
