include = ["signoff/nowra_dss.limits.toml", "signoff/nowra_dss.common.toml"]
# The statement of work's grade: clk_core at 1.0 GHz, clk_mem at 500 MHz, hclk at 200 MHz.
design = "design.json"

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
vars = { CLK_CORE_PERIOD = "1000", CLK_MEM_PERIOD = "2000", HCLK_PERIOD = "5000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "1000", CLK_MEM_PERIOD = "2000", HCLK_PERIOD = "5000" }
