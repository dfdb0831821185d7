include = "signoff/cpa_top.limits.toml"
name = "cpa_top-c1"
design = "designs/cpa_top_c0.json"
# The top times five partitions flat and runs the deck over the whole die, so each tool gets four times as long.
patience = 4

[vars]
final = "build/c1/cpa_top"

[files]
synth = "build/c0/flow/cpa_top/results/asap7/cpa_top/base/6_final.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# C1 STEPPING
# C1 is a metal-only ECO on the routed C0 database: the spare buffers of the spine clusters beside u_bank_1's
# scan_out[4] and u_bank_3's scan_out[2] now drive the top's wires from those pins, and only those nets and the
# clusters' tie nets are routed again, on M1 to M4. The old route of one of them also used M5 and V4, whose
# shapes go. Equivalence is proved against the C0 final netlist. The cells and their places, fill included, stay
# C0's, and so do the wires and vias of the layers above M5, the power grid's among them.
[frozen]
start = "build/c0/flow/cpa_top/results/asap7/cpa_top/base/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# POWER GOAL
# C0's goal, B0's figure on the workload less a tenth of its standard cells' share (135.589 - 0.1 x 35.825 mW).
# The top counts each partition with the power_mw of its own C1 run.
[[goal]]
figure = "power_mw"
max = 132.006

# HARDENED PARTITIONS
[[macro]]
name = "cpa_bank"
lef = "build/c1/views/cpa_bank.lef"
report = "build/signoff/cpa_bank-c1/report.json"
gds = "build/c1/views/cpa_bank.gds"
lib = { slow = "build/c1/views/cpa_bank_slow.lib", typical = "build/c1/views/cpa_bank_typical.lib", fast = "build/c1/views/cpa_bank_fast.lib" }

[[macro]]
name = "cpa_expander"
lef = "build/c1/views/cpa_expander.lef"
report = "build/signoff/cpa_expander-c1/report.json"
gds = "build/c1/views/cpa_expander.gds"
lib = { slow = "build/c1/views/cpa_expander_slow.lib", typical = "build/c1/views/cpa_expander_typical.lib", fast = "build/c1/views/cpa_expander_fast.lib" }

# PORTS OUTSIDE THE SPECIFIED MODES
# The scan ports keep 30% of the core period in the functional mode, and the functional ports keep their budgets
# in shift, so that every endpoint is constrained in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test_mode have no budget, only the ports' common driver.
[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

# MEMORIES INSIDE THE PARTITIONS

[[macro]]
name = "fakeram7_256x32"
model = ["model/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/ram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/ram/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/ram/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cpa_top_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpa_top_b0_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# STRUCTURE
# The AHB-Lite slave of the interface specification ("Registers") inserts no wait state and answers every
# transfer OKAY, so both response outputs are constants.
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "zero-wait-state slave that answers OKAY only: ahb_hreadyout is always high and ahb_hresp always 0 (interface specification, section Registers)"

# Every register is a 32-bit word, and every transfer is decoded alone.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_hburst", "ahb_hprot"]
reason = "byte-lane address bits of word registers, htrans[1] alone marks a transfer, bits 31:30 are in no register, burst and protection not used (interface specification, section Registers)"

# CROSSINGS
# clk_core and clk_ahb are asynchronous (interface specification, sections Configuration transfer, Statistics and
# Resets). Every crossing is one of three kinds: a toggle or level through a two-flop cpa_sync, a held word loaded
# under a synchronized handshake, or a raw reset into its reset synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_config_xfer.request_q", "u_config_xfer.accepted_q", "u_stat_xfer.snapshot_toggle_q", "u_stat_xfer.captured_q"]
reason = "request and acknowledge toggles of the configuration and statistics handshakes, each through a two-flop cpa_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.retime2_q", "u_ahb_reset_sync.retime2_q"]
reason = "each domain's synchronized reset state, a level that the other domain reads through a two-flop cpa_sync to hold its side of both handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_config_xfer.shadow_q", "u_stat_xfer.snapshot_q"]
reason = "configuration shadow and statistics snapshot: loaded once per handshake and held until it is acknowledged; the receiving register's clock gate opens on the edge of the synchronized request toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ahb_n"]
reason = "each reset port asserts asynchronously into its domain's reset synchronizer and is released through it"
