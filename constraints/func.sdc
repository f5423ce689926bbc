# PERIODS
# The clock periods in picoseconds come from variables: each speed grade's sign-off configuration sets them in
# its mode tables, and the flow takes them from the environment that make exports from flow/settings.tcl
# (the 1.1 GHz grade, at which the layout is built). The constraints refuse to be read without them.
foreach period_name {CLK_CORE_PERIOD CLK_MEM_PERIOD HCLK_PERIOD} {
  if {![info exists ::$period_name]} {
    if {![info exists ::env($period_name)]} { error "constraints: $period_name is not set" }
    set ::$period_name $::env($period_name)
  }
}

# CLOCKS
create_clock -name clk_core -period $::CLK_CORE_PERIOD [get_ports clk_core]
create_clock -name clk_mem -period $::CLK_MEM_PERIOD [get_ports clk_mem]
create_clock -name hclk -period $::HCLK_PERIOD [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Functional mode keeps the clock muxes on the functional roots and the scan muxes on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan clock and scan inputs low outside shift.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_mem hclk scan_clk}]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram*}]

source /opt/signoff/sdc.tcl

# CLK_CORE: MONITORS AND VECTOR PORT
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 550 [get_ports mon_code*]
set_input_delay {*}$core_clock -min 30 [get_ports mon_code*]
set_input_delay {*}$core_clock -max 450 [get_ports vec_ready]
set_input_delay {*}$core_clock -min 0 [get_ports vec_ready]
set_output_delay {*}$core_clock -max 450 [get_ports {vec_valid vec_op_a* vec_op_b*}]
set_output_delay {*}$core_clock -min 0 [get_ports {vec_valid vec_op_a* vec_op_b*}]

# CLK_MEM: AXI4
set mem_clock [at_mean_arrival clk_mem]
set_input_delay {*}$mem_clock -max 900 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$mem_clock -min 0 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$mem_clock -max 800 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$mem_clock -min 0 [get_ports -filter "direction == output" axi_*]

# HCLK: AHB-LITE
set ahb_clock [at_mean_arrival hclk]
set_input_delay {*}$ahb_clock -max 2000 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$ahb_clock -min 0 [get_ports -filter "direction == input" ahb_*]
set_output_delay {*}$ahb_clock -max 2000 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$ahb_clock -min 0 [get_ports -filter "direction == output" ahb_*]

# HCLK CROSSINGS
# Each crossing to or from hclk passes a handshake with a two-flop synchronizer and held data, so it is bounded
# by one period of the receiving clock and has no hold check.
set_max_delay $::CLK_CORE_PERIOD -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# hclk to clk_mem, same handshake
set_max_delay $::CLK_MEM_PERIOD -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_mem]
# clk_core to hclk, same handshake
set_max_delay $::HCLK_PERIOD -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# clk_mem to hclk, same handshake
set_max_delay $::HCLK_PERIOD -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks hclk]

# ASYNCHRONOUS RESETS
# core_rst_n and mem_rst_n are asynchronous at the port and enter a two-flop synchronizer in their own domain,
# so they are bounded by one period of that domain and have no hold check.
set_max_delay $::CLK_CORE_PERIOD -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# mem_rst_n, same synchronizer on clk_mem
set_max_delay $::CLK_MEM_PERIOD -ignore_clock_latency -from [get_ports mem_rst_n]
set_false_path -hold -from [get_ports mem_rst_n]
