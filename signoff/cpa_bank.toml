include = "signoff/cpa_bank.limits.toml"
design = "designs/cpa_bank.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["model/ram/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/ram/fakeregfile_64x64.sv"]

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
