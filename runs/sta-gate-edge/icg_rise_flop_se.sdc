create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {en d}]
set_output_delay 0 -clock clk [get_ports {q_gated q_free}]

# The constant goes on the flops' scan enables only and the gate's SE stays free, because a constant 1 on
# the gate's SE disables its only rising CLK to GCLK arc in OpenSTA.
set_case_analysis 1 [get_pins -of_objects [get_cells *_flop] -filter "lib_pin_name == SE"]
set_false_path -from [get_ports se]
