source $::env(FLOW_DIR)/common/floorplan.tcl

set south_strip 12.96
set bank_pitch 36.72
lassign [die_box] width height

# REQUEST PORT
# West edge, level with the expander's request pins, which stand 20 to 127 um above its south edge.
set_io_pin_constraint -pin_names [port_names req_valid req_ready req_data*] \
  -region left:[expr {$south_strip + 20}]-[expr {$south_strip + 127}] -group -order

# L2 SLICES
# East edge, slice k level with the L2 pins of bank k, which stand 2 to 34 um above its south edge.
foreach slice {0 1 2 3} {
  set bottom [expr {$south_strip + $slice * $bank_pitch}]
  set data {}
  for {set bit [expr {$slice * 80}]} {$bit < ($slice + 1) * 80} {incr bit} { lappend data "l2_data\[$bit\]" }
  set_io_pin_constraint -pin_names [concat "l2_valid\[$slice\]" "l2_ready\[$slice\]" $data] \
    -region right:[expr {$bottom + 2}]-[expr {$bottom + 34}] -group -order
}

# SOUTH EDGE
# Test ports under the expander, whose scan pins face south, and next to the banks' scan pins at the spine.
# The core clock enters at the foot of the spine, between the expander's and the banks' clock pins. The AHB
# port, its clock and both resets run along the rest of the south strip, which holds the register file.
set_io_pin_constraint -pin_names [port_names scan_en test_mode scan_in* scan_out*] -region bottom:2-58
set_io_pin_constraint -pin_names [port_names clk_core] -region bottom:61.5-62.5
set_io_pin_constraint -pin_names [port_names rst_core_n] -region bottom:64-66
set_io_pin_constraint -pin_names [port_names clk_ahb rst_ahb_n ahb_*] -region bottom:70-[expr {$width - 6}]
