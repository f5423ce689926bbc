include = "signoff/nowra_dss.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/nowra_dss/1_synth.v"
def = "build/nowra_dss/6_final.def"
gds = "build/nowra_dss/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# POWER
[power]
workload = "test=workload"
