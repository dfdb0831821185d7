source $::env(FLOW_DIR)/common/floorplan.tcl

lassign [die_box] width height

# SAMPLE PORT
# West edge, level with the expander's lane outputs across the spine.
set_io_pin_constraint -pin_names [port_names smp_valid smp_data* smp_credit] -region left:4-32 -group -order

# CLOCK, RESET AND CONTROL
set_io_pin_constraint -pin_names [port_names clk_core] -region left:17.5-18.7
set_io_pin_constraint -pin_names [port_names rst_core_n bank_id* stat_*] -region left:32-[expr {$height - 0.5}]
set_io_pin_constraint -pin_names [port_names scan_en test_mode scan_in* scan_out*] -region left:0.5-4

# L2 PORT
set_io_pin_constraint -pin_names [port_names l2_valid l2_ready l2_data*] -region right:2-34 -group -order
