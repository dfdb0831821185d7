include = ["signoff/cpa_expander.limits.toml", "signoff/cpa_expander_c1.ports.toml"]
name = "cpa_expander-d0"
design = "designs/cpa_expander_c0.json"

[files]
synth = "build/d0/flow/cpa_expander/results/asap7/cpa_expander/base/1_2_yosys.v"
odb = "build/d0/flow/cpa_expander/results/asap7/cpa_expander/base/6_final.odb"
gds = "build/d0/flow/cpa_expander/results/asap7/cpa_expander/base/6_final.gds"

# D0 STEPPING
# D0 is built from synthesis with B0's constraints under the port budgets that the top's context gives each
# pin (the included port file), B0's outline and C0's pin lists, so that it takes the place of the earlier
# steppings at the same ports and pins.

# POWER GOAL
# Sign-off counts each SRAM at its Liberty power on the workload plus the specification's 3 mW ([power] macro_mw),
# so B0's SRAM share is not 6 x 3 mW. In B0 (run 046, on release 1.1's databases) the expander's power_mw is 47.271
# mW, of which the six SRAMs take 40.301 mW (22.301 mW of Liberty power and 18.000 mW added), which leaves 6.970 mW
# of standard cells. The goal is B0's figure less a tenth of that: 47.271 - 0.1 x 6.970 = 46.574 mW.
[[goal]]
figure = "power_mw"
max = 46.574

[[macro]]
name = "fakeram7_256x32"
model = ["model/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/ram/fakeregfile_128x64.sv"]

# The other partition's memories are simulated by the shared top-level bench.
[[macro]]
name = "fakeregfile_32x46"
model = ["model/ram/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/ram/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cpa_expander_d0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpa_expander_d0_shift.sdc"]

# PARTITION PORT BUDGETS
# Derived in the plan's timing budgets from the flop-to-flop paths across the top.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp*_credit"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp*"
output_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_ready"
output_ns = [0.0, 0.91]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
