# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode selects scan_clk at every clock mux and the scan input at every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds the functional clocks low during shift, so only scan_clk reaches the trees.
set_case_analysis 0 [get_ports {clk_core clk_mem hclk}]

# FLOP DATA INPUTS
# With scan_en at 1 every flop loads its scan input, whatever its data input does: make scan-enable proves it
# on the netlist, from the drivers of the flops' SE pins and the flops' next state in Liberty. The flops'
# Liberty still gives D one setup and one hold check with no 'when' condition, beside the two that ask for SE
# at 0, so the timer would time D against scan_clk in this mode although no flop captures it.
set flop_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == D"]
set_false_path -to $flop_data_pins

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

# SCAN_CLK: EVERY PORT
set scan_clock [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max 4000 $shift_inputs
set_input_delay {*}$scan_clock -min 0 $shift_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
