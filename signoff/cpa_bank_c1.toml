include = ["signoff/cpa_bank.limits.toml", "signoff/cpa_bank_c1.ports.toml"]
name = "cpa_bank-c1"
design = "designs/cpa_bank_c0.json"

[vars]
final = "build/c1/cpa_bank"

[files]
synth = "build/c0/flow/cpa_bank/results/asap7/cpa_bank/base/6_final.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# C1 STEPPING
# C1 is a metal-only ECO on the routed C0 database: an inverter pair of the spare cluster beside the pins now
# drives scan_out[2], and only its nets and the cluster's tie net are routed again. Equivalence is proved against
# the C0 final netlist, and the cells and their places, fill included, stay C0's. The new wires use the bank's
# whole stack (M1 to M6): held under M4 or M5, they took a longer way to the pin, which then missed its budget.
[frozen]
start = "build/c0/flow/cpa_bank/results/asap7/cpa_bank/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# POWER GOAL
# C0's goal, B0's figure on the workload less a tenth of its standard cells' share (21.080 - 0.1 x 6.214 mW).
[[goal]]
figure = "power_mw"
max = 20.458

[[macro]]
name = "fakeregfile_32x46"
model = ["model/ram/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/ram/fakeregfile_64x64.sv"]

# The other partition's memories are simulated by the shared top-level bench.
[[macro]]
name = "fakeram7_256x32"
model = ["model/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/ram/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cpa_bank_c1_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpa_bank_c1_shift.sdc"]

# PARTITION PORT BUDGETS
# Derived in the plan's timing budgets from the flop-to-flop paths across the top. The included port file raises
# the load of each pin where the top's context gives more.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bank_id*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.86]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
