include = ["signoff/nowra_dss.limits.toml", "signoff/nowra_dss.common.toml"]
# The 1.0 GHz grade of ECO 2, on the patched copy of the RTL, bench, model and cases that make writes from
# eco/saturating_counts/.
design = "build/nowra_dss_eco2/design.json"

[vars]
layout = "build/nowra_dss_eco2"

[files]
synth = "$layout/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
# The sign-off names each run after its plusargs, and every run of the ECO's bench also names the copy's cases.
[power]
workload = "test=workload,cases="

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

# FROZEN
# The ECO is made on release 1.5's routed database by metal and vias alone: the base layers, the clock tree,
# ports, pins and outline stay, and so do M6, M7 and the vias above M5, whose masks are reused.
[frozen]
start = "build/nowra_dss/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The connection difference of the database after mapping, taken before the route
# (build/nowra_dss_eco2/eco2_changed_nets.txt): new nets, existing nets whose pins change, and the tie nets
# that the mapped spares leave.
[[goal]]
figure = "nets_rerouted"
max = 106
