include = ["signoff/nowra_dss_w256_1100.limits.toml", "signoff/nowra_dss.common.toml"]
# The derivative nowra_dss_w256 at the 1.1 GHz speed grade, on the same layout: clk_core at 0.909 ns and clk_mem at 1.818 ns. hclk is timed at
# 4.562 ns, the period at which the bench runs it (5.0185 clk_core periods), which covers the fabric's 200 MHz.
design = "designs/nowra_dss_w256_1100.json"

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
vars = { CLK_CORE_PERIOD = "909", CLK_MEM_PERIOD = "1818", HCLK_PERIOD = "4562" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "909", CLK_MEM_PERIOD = "1818", HCLK_PERIOD = "4562" }
