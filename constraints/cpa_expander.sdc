# The flow reads this file as it stands, with scan_en and test_mode free so that shift paths are repaired too.
# cpa_expander_func.sdc and cpa_expander_shift.sdc set sdc_mode and source it for sign-off.
if {![info exists sdc_mode]} { set sdc_mode flow }

# CLOCKS
set period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 5 [get_clocks clk_core]

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a single typical view, so their arcs carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# MODE
if {$sdc_mode eq "func"} {
  # Functional mode: scan shift disabled and clock gates under their functional enables.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: test_mode opens every clock gate and holds the reset inactive, scan_en is timed below.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
# The timing views are written without the driving cell, which write_timing_model would add to every arc.
if {$sdc_mode ne "view"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# REQUEST PORT FROM THE INGRESS
# The ingress register sits in the strip beside the west edge: 250 ps to the pin, 960 ps to the input register.
set_input_delay {*}$outside -max 250 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]

# 300 ps from the ready register, 910 ps for the ingress buffer's load enable over 129 flops.
set_output_delay {*}$outside -max 910 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# SAMPLE PORTS TO THE BANKS
# 300 ps from the lane's output register, then 300 ps of spine and 610 ps to the bank's input FIFO.
set_output_delay {*}$outside -max 910 [get_ports {smp*_valid smp*_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {smp*_valid smp*_data[*]}]

# 300 ps from the bank's credit register and 300 ps of spine leave 610 ps to the credit counters.
set_input_delay {*}$outside -max 600 [get_ports smp*_credit]
set_input_delay {*}$outside -min 0 [get_ports smp*_credit]

# RESET AND CONFIGURATION
# The synchronized reset crosses the die from the south strip in 600 ps and is registered once inside.
set_input_delay {*}$outside -max 600 [get_ports rst_core_n]
set_input_delay {*}$outside -min 0 [get_ports rst_core_n]

# Configuration registers in the south strip, 450 ps to the pin, 760 ps for the address arithmetic.
set_input_delay {*}$outside -max 450 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]

# TEST PORTS
# The scan ports carry data only in shift. In the other modes they keep the shift budget's share of the
# period (30%), so that every endpoint stays constrained.
set scan_budget [expr {$sdc_mode eq "shift" ? 3000 : 0.3 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports test_mode]
  set_input_delay {*}$outside -min 0 [get_ports test_mode]
}
