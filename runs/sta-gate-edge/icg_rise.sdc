create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {en d}]
set_output_delay 0 -clock clk [get_ports {q_gated q_free}]

# Shift mode as in the hand-off shift constraints
set_case_analysis 1 [get_ports se]
