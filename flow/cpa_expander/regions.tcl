source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/regions.tcl

# LOOP FENCES
# Each lane closes its pick loop around its own footprint queue RAM. Its fence spans the lane's band from the
# east edge, where its bank pins are, across the RAM to just west of the RAM's pins, so that the lane's logic
# sits between the RAM and the east pins and at the RAM's west edge.
set fill 0.60
lassign [die_box] width height
set core [[ord::get_db_block] getCoreArea]
set band_y0 [ord::dbu_to_microns [$core yMin]]
foreach lane {0 1 2 3} {
  if {$lane < 3} {
    set next [macro_instances_matching fakeregfile_128x64 "*g_lane\\\[[expr {$lane + 1}]\\\]*"]
    set band_y1 [ord::dbu_to_microns [[$next getBBox] yMin]]
  } else {
    set band_y1 [ord::dbu_to_microns [$core yMax]]
  }
  set pattern "g_lane?$lane?.u_lane/*"
  set area [cells_area [unit_cells $pattern]]
  set x0 [expr {$width - [width_for $area $fill $width $band_y0 $band_y1 -1]}]
  loop_fence lane_pick_$lane $pattern [list [list $x0 $band_y0 $width $band_y1]]
  set band_y0 $band_y1
}
