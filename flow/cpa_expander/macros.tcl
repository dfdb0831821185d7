source $::env(FLOW_DIR)/common/floorplan.tcl

lassign [die_box] width height
set channel 10.8

# RATE RAMS
# West side behind a channel for the input register, stacked at mid height, pins west toward the tile index.
# On the 2.16 um grid the upper RAM sits 1.2 um above the lower one, inside their row halos.
set rate_rams [macro_instances fakeram7_256x32]
lassign [macro_size [lindex $rate_rams 0]] macro_width macro_height
set pitch [expr {ceil($macro_height / [macro_y_step]) * [macro_y_step]}]
set y [expr {($height - [llength $rate_rams] * $pitch) / 2.0}]
foreach ram $rate_rams {
  place_on_grid $ram $channel $y R0
  set y [expr {$y + $pitch}]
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
