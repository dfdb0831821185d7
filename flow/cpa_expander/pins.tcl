source $::env(FLOW_DIR)/common/floorplan.tcl

lassign [die_box] width height
set bank_pitch [expr {$height / 4.0}]

# REQUEST PORT
# West edge, facing the ingress strip, at the height of the input register and the rate RAMs.
set_io_pin_constraint -pin_names [port_names req_valid req_ready req_data*] -region left:20-127 -group -order

# SAMPLE PORTS
# East edge, lane k level with bank k, at the same offsets as the bank's own sample pins.
foreach lane {0 1 2 3} {
  set bottom [expr {$lane * $bank_pitch}]
  set_io_pin_constraint -pin_names [port_names smp${lane}_valid smp${lane}_data* smp${lane}_credit] \
    -region right:[expr {$bottom + 4}]-[expr {$bottom + 32}] -group -order
}

# SOUTH STRIP
# Clock, reset, configuration and test ports come from the top's south strip.
set middle [expr {$width / 2.0}]
set_io_pin_constraint -pin_names [port_names clk_core] -region bottom:[expr {$middle - 0.6}]-[expr {$middle + 0.6}]
set_io_pin_constraint -pin_names [port_names rst_core_n cfg_*] -region bottom:1-[expr {$middle - 1}]
set_io_pin_constraint -pin_names [port_names scan_en test_mode scan_in* scan_out*] \
  -region bottom:[expr {$middle + 1}]-[expr {$width - 1}]
