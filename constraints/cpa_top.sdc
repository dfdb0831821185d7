# The flow reads this file as it stands, with scan_en and test_mode free so that shift paths are repaired too.
# cpa_top_func.sdc and cpa_top_shift.sdc set sdc_mode and source it for sign-off.
if {![info exists sdc_mode]} { set sdc_mode flow }

# CLOCKS
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1250}]
set ahb_period [expr {$sdc_mode eq "shift" ? 10000 : 5000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 40 [get_clocks {clk_core clk_ahb}]
set_clock_uncertainty -hold 5 [get_clocks {clk_core clk_ahb}]

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [get_clocks {clk_core clk_ahb}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
if {$sdc_mode eq "func"} {
  # Functional mode: scan shift disabled, clock gates under their functional enables, resets not bypassed.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # Scan shift: test_mode opens every clock gate and holds both synchronized resets inactive.
  set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ahb_outside [at_mean_arrival clk_ahb]

# REQUEST PORT
set_input_delay {*}$core_outside -max 560 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_outside -max 560 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# L2 PORTS
# l2_ready loads the egress output register and skid buffer directly, so about 680 ps remain for that enable
# to 81 flops after the 500 ps budget and the uncertainty.
set_input_delay {*}$core_outside -max 500 [get_ports {l2_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {l2_ready[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports {l2_valid[*] l2_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {l2_valid[*] l2_data[*]}]

# AHB-LITE PORT
set_input_delay {*}$ahb_outside -max 2000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$ahb_outside -max 2000 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# RESETS
# Both resets assert asynchronously into their reset synchronizers. The release is synchronized there, so the
# port needs no clocked budget, only a bound on its spread to the synchronizer's clear pins. rst_ahb_n also sets
# the slave's HREADYOUT flop, whose D equals that set value at the first clk_ahb edge after the release, because
# no address phase ends there. Its recovery check therefore needs the same bound and no more.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_core_n rst_ahb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# CLOCK DOMAIN CROSSINGS
# clk_core and clk_ahb are asynchronous in function. Every register-to-register path between them ends on a
# two-flop synchronizer or on a register loaded under a synchronized handshake, so it needs only a bound on its
# skew across the bus: one core period, without clock latency. Ports keep their own budgets.
# In shift both clock ports take one shift clock in phase, and a capture pulse loads these registers as it
# loads any other, so shift keeps every check between the two clocks. Hold between them is waived in func
# alone. The flow keeps it too: with both waveforms rising at 0 it is the same-edge check that shift makes.
set ahb_registers [all_registers -clock clk_ahb]
set core_registers [all_registers -clock clk_core]
if {$sdc_mode ne "shift"} {
  set_max_delay 1250 -ignore_clock_latency -from $ahb_registers -to $core_registers
  set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $ahb_registers
}
if {$sdc_mode eq "func"} {
  set_false_path -hold -from $ahb_registers -to $core_registers
  set_false_path -hold -from $core_registers -to $ahb_registers
}

# TEST PORTS
# Chains 0 to 43 shift on clk_core and chain 44 on clk_ahb. The scan ports carry data only in shift. In the other
# modes every scan port keeps the shift budget's share (30%) of the core period, so that every endpoint stays
# constrained under one budget.
set core_scan [expr {$sdc_mode eq "shift" ? 3000 : 0.3 * $core_period}]
set ahb_scan $core_scan
set core_chain_names {}
set core_chain_output_names {}
for {set chain 0} {$chain < 44} {incr chain} {
  lappend core_chain_names "scan_in\[$chain\]"
  lappend core_chain_output_names "scan_out\[$chain\]"
}
set ahb_chain [get_ports {scan_in[44]}]
set ahb_chain_output [get_ports {scan_out[44]}]
set_input_delay {*}$core_outside -max $core_scan [get_ports $core_chain_names]
set_input_delay {*}$core_outside -min 0 [get_ports $core_chain_names]
set_output_delay {*}$core_outside -max $core_scan [get_ports $core_chain_output_names]
set_output_delay {*}$core_outside -min 0 [get_ports $core_chain_output_names]
set_input_delay {*}$ahb_outside -max $ahb_scan $ahb_chain
set_input_delay {*}$ahb_outside -min 0 $ahb_chain
set_output_delay {*}$ahb_outside -max $ahb_scan $ahb_chain_output
set_output_delay {*}$ahb_outside -min 0 $ahb_chain_output

# scan_en reaches the scan flops of both domains and is timed against clk_core alone, in every mode. In shift both
# clocks have one waveform, so this budget also times scan_en into clk_ahb's scan flops, as a path between two
# synchronous clocks, from the mean arrival of clk_core's registers. A second budget against clk_ahb would have
# timed the same edge of the port from two references that the top's trees place about 400 ps apart (the
# partitions' insertion delay), and so asked for a hold margin that no tester edge needs.
set_input_delay {*}$core_outside -max $core_scan [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_outside -max $core_scan [get_ports test_mode]
  set_input_delay {*}$core_outside -min 0 [get_ports test_mode]

  # test_mode is held by case analysis in both signed-off modes (0 in func, 1 in shift) and never changes while
  # the clocks run. Left free here, it would time the reset bypass into every synchronous reset of both domains
  # (about 1.35 ns through the reset fanout), so its paths into the flops and, through the reset gating, to the
  # outputs are false in this view. The clock gates' test enables and the partitions' test_mode pins keep the
  # scan budget.
  set_false_path -from [get_ports test_mode] -to [all_registers -edge_triggered -data_pins]
  set_false_path -from [get_ports test_mode] -to [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp req_ready
    l2_valid[*]}]
}
