`verilator_config

// Only the design under the bench is traced, so that no testbench variable enters the SAIF.
tracing_off -scope "*"
tracing_on -scope "cpa_power_root.tb.dut"
tracing_on -scope "cpa_power_root.tb.dut.*"

// Inside a netlist only its nets are traced, because the cell models would add their internal nodes and
// several times the trace code. saif_activity.py gives each cell pin the activity of its net.
tracing_off -file "*/cells.v"
tracing_off -file "*/ICGx1_ASAP7_75t_R.v"
tracing_off -file "*model/ram/*.sv"
