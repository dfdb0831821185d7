include = "signoff/cpa_expander.limits.toml"
design = "designs/cpa_expander.json"

[files]
synth = "build/flow/cpa_expander/results/asap7/cpa_expander/base/1_2_yosys.v"
odb = "build/flow/cpa_expander/results/asap7/cpa_expander/base/6_final.odb"
gds = "build/flow/cpa_expander/results/asap7/cpa_expander/base/6_final.gds"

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
sdc = ["constraints/cpa_expander_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpa_expander_shift.sdc"]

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
