include = "signoff/cpa_bank.limits.toml"
design = "designs/cpa_bank.json"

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
sdc = ["constraints/cpa_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpa_bank_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
