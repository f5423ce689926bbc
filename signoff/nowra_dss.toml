include = ["signoff/nowra_dss.limits.toml", "signoff/nowra_dss.common.toml"]
design = "design.json"

[vars]
layout = "build/nowra_dss"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
[power]
workload = "test=workload"

