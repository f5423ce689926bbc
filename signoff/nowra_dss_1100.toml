include = ["signoff/nowra_dss_1100.limits.toml", "signoff/nowra_dss.common.toml"]
# The 1.1 GHz speed grade of the same layout: clk_core at 0.909 ns and clk_mem at 1.818 ns. hclk is timed at
# 4.562 ns, the period at which the bench runs it (5.0185 clk_core periods), which covers the fabric's 200 MHz.
design = "design_1100.json"

# The pattern macro of the mainline, one per expander lane.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[vars]
layout = "build/nowra_dss"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
[power]
workload = "test=workload"

# MODES
# The constraints take the clock periods in picoseconds from these variables; the crossing and reset bounds
# follow the period of their destination domain.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "909", CLK_MEM_PERIOD = "1818", HCLK_PERIOD = "4562" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "909", CLK_MEM_PERIOD = "1818", HCLK_PERIOD = "4562" }
