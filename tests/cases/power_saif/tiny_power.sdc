create_clock -name clk -period 1250 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]
