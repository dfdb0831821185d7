# Written by flow/c1/port_budgets.py from the C0 top's final netlist and SS parasitics from its sign-off run and the C0 partitions' SS views.

[[timing.port]]
name = "scan_out[2]"
load_ff = 10.5

[[timing.port]]
name = "scan_out[4]"
load_ff = 11.5

[[timing.port]]
name = "scan_out[5]"
load_ff = 11.5
