include = "signoff/cpa_top.limits.toml"
name = "cpa_top-d0"
design = "designs/cpa_top_c0.json"
# The top times five partitions flat and runs the deck over the whole die, so each tool gets four times as long.
patience = 4

[files]
synth = "build/d0/flow/cpa_top/results/asap7/cpa_top/base/1_2_yosys.v"
odb = "build/d0/flow/cpa_top/results/asap7/cpa_top/base/6_final.odb"
gds = "build/d0/flow/cpa_top/results/asap7/cpa_top/base/6_final.gds"

# D0 STEPPING
# D0 is built from synthesis with B0's constraints, B0's outline and C0's pin lists, so that it takes the place
# of the earlier steppings at the same ports and pins.

# POWER GOAL
# The top counts each partition with the power_mw of its own C0 run, and sign-off counts each SRAM at its Liberty
# power on the workload plus the specification's 3 mW ([power] macro_mw). In B0 (run 046, on release 1.1's
# databases) the top's power_mw is 135.589 mW. Its SRAM share is the banks' 4 x 14.866 mW and the expander's 40.301
# mW, 99.764 mW in all, which leaves 35.825 mW of standard cells (31.826 mW in the partitions and 3.999 mW in the
# top's own cells). The goal is B0's figure less a tenth of that: 135.589 - 0.1 x 35.825 = 132.006 mW.
[[goal]]
figure = "power_mw"
max = 132.006

# HARDENED PARTITIONS
[[macro]]
name = "cpa_bank"
lef = "build/d0/flow/views/cpa_bank.lef"
report = "build/signoff/cpa_bank-d0/report.json"
gds = "build/d0/flow/views/cpa_bank.gds"
lib = { slow = "build/d0/flow/views/cpa_bank_slow.lib", typical = "build/d0/flow/views/cpa_bank_typical.lib", fast = "build/d0/flow/views/cpa_bank_fast.lib" }

[[macro]]
name = "cpa_expander"
lef = "build/d0/flow/views/cpa_expander.lef"
report = "build/signoff/cpa_expander-d0/report.json"
gds = "build/d0/flow/views/cpa_expander.gds"
lib = { slow = "build/d0/flow/views/cpa_expander_slow.lib", typical = "build/d0/flow/views/cpa_expander_typical.lib", fast = "build/d0/flow/views/cpa_expander_fast.lib" }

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
# The AHB-Lite slave of the interface specification ("Registers") answers every transfer OKAY, so its response
# output is a constant.
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers OKAY only: ahb_hresp is always 0 (interface specification, section Registers)"

# Every register is a 32-bit word, and every transfer is decoded alone.
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_hburst", "ahb_hprot"]
reason = "byte-lane address bits of word registers, htrans[1] alone marks a transfer, bits 31:30 are in no register, burst and protection not used (interface specification, section Registers)"

# CROSSINGS
# clk_core and clk_ahb are asynchronous (interface specification, sections Configuration transfer, Statistics and
# Resets). Every crossing is one of three kinds: a toggle or level through a two-flop cpa_sync, a held word loaded
# under a synchronized handshake, or a raw reset into its reset synchronizer.
# The AHB-Lite port's HREADYOUT flop is set straight from rst_ahb_n, so that HREADYOUT is high for the whole
# reset (interface specification, sections Registers and Resets). Its set is released without a synchronizer:
# at the first clk_ahb edge after the release its D is high, since the register domain's retimed reset still holds
# and a master reset with rst_ahb_n ends no address phase at that edge, so the flop holds 1 through the release
# and cannot go metastable. The regression runs of the register reset (tb/unit/cpa_top_regress_tb.sv) test
# transfers in the first cycles after it.
[[crossing]]
scheme = "other"
from = ["rst_ahb_n"]
to = ["u_ahb_regs.ahb_hreadyout"]
reason = "HREADYOUT's flop is set asynchronously by rst_ahb_n and released with its D already at the set value, so the release changes nothing; the port's wait states after the reset are tested in the regression runs"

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
