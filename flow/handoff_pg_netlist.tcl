# POWER-AWARE NETLIST
# The final database with every instance's supply pins, physical cells (taps, fill, decaps) included, for the
# chip's LVS and power checks. The flow's final netlist leaves both out and stays the hand-off netlist for timing.
read_db $::env(HANDOFF_ODB)
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
