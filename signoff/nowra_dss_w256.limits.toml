# Nowra-DSS derivative with the pattern store in two 256x256 macros: the statement of work's limits, on the
# mainline's outline
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 placed instances

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signal routing on M1 to M7

[power]
macro_mw.fakeram7_256x256 = 6.0    # pattern tables: a bound, the statement's 12 mW for the table in two macros
macro_mw.fakeram_256x64 = 2.0      # descriptor table and histogram banks

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_mem"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["mon_*"]
modes = ["func"]
input_ns = [0.030, 0.550]          # droop-monitor codes, on clk_core

[[timing.port]]
name = ["vec_*"]
modes = ["func"]
input_ns = [0.0, 0.450]            # vec_ready, on clk_core
output_ns = [0.0, 0.450]           # vec_valid and operands, on clk_core

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]            # on clk_mem
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]              # on hclk
output_ns = [0.0, 2.0]

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]              # on scan_clk
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk_core", "clk_mem", "hclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_issue_pairs_per_cycle"       # operand pairs per clk_core cycle during a burst
min = 1.0

[[goal]]
figure = "bench_axi_write_beats_per_cycle"   # W beats per clk_mem cycle during write traffic
min = 1.0

[[goal]]
figure = "bench_axi_read_beats_per_cycle"    # R beats per clk_mem cycle during read traffic
min = 1.0

[[goal]]
figure = "bench_hist_updates_per_cycle"      # histogram updates per clk_core cycle during a window
min = 1.0

[[goal]]
figure = "bench_droop_to_gate_cycles"        # monitor code to issue gate, clk_core cycles
max = 8

# OUTLINE
# The derivative is a drop-in for the mainline's slot (245.16 x 122.58 um), within the mainline's bounds.
# 2:1 at 52% utilization of the design at the bin count nearest 48,000 placed instances (96 bins in the
# size trials): about 14,600 um2 of standard cells, taps and macros over a 28,100 um2 core with 2.16 um
# margins gives a 29,700 um2 die; the bounds are 53% and 51%.
[[goal]]
figure = "die_area_um2"
min = 29100
max = 30250
