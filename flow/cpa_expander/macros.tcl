source $::env(FLOW_DIR)/common/floorplan.tcl

lassign [die_box] width height
set channel 10.8

# RATE RAMS
# Flush with the west edge, pins east toward the logic, one below and one above the request pins.
set rate_rams [macro_instances fakeram7_256x32]
foreach ram $rate_rams y {32.4 90.72} {
  place_on_grid $ram 0 $y MY
}

# FOOTPRINT RAMS
# One column on the east side, queue k level with bank k, pins west toward the lanes. The column stands on
# the south edge, 0.96 um apart on the 2.16 um grid, and a channel east of it holds the output registers beside
# the sample pins.
foreach lane {0 1 2 3} {
  set ram [macro_instances_matching fakeregfile_128x64 "*g_lane\\\[$lane\\\]*"]
  lassign [macro_size $ram] macro_width macro_height
  set pitch [expr {ceil($macro_height / [macro_y_step]) * [macro_y_step]}]
  place_on_grid $ram [expr {$width - $channel - $macro_width}] [expr {$lane * $pitch}] R0
}
