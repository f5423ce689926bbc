include = ["signoff/nowra_dss_w256.limits.toml", "signoff/nowra_dss.common.toml"]
# The derivative nowra_dss_w256, with the pattern store in two 256x256 macros, at the statement of work's
# grade: clk_core at 1.0 GHz, clk_mem at 500 MHz, hclk at 200 MHz.
design = "designs/nowra_dss_w256.json"

# The pattern macros of the derivative, each holding the words of two expander lanes.
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# The read-modify-write of a lane's pattern entry: both halves of one entry written in each order and read
# back, and the core reset asserted in each cycle of the write-back, with the outcome at the ports checked
# against the interface note (design review, finding D2).
[[extra_bench]]
top = "pattern_rmw_tb"
files = ["tb/nowra_bench_pkg.sv", "tb/ahb_master.sv", "tests/bench/pattern_rmw_tb.sv"]
inc = []
plusargs = ["+test=pattern_rmw"]

[vars]
layout = "build/nowra_dss_w256"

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
