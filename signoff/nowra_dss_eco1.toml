include = ["signoff/nowra_dss.limits.toml", "signoff/nowra_dss.common.toml"]

# The patched copy of the RTL, bench, model and cases, which make writes from eco/monitor_mask/.
design = "build/nowra_dss_eco1/design.json"

[vars]
layout = "build/nowra_dss_eco1"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
[power]
workload = "test=workload"
