create_clock -name clk_core -period 909.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 30.0000 clk_core
set_clock_uncertainty -hold 10.0000 clk_core
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {vec_ready}]
set_input_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {vec_ready}]
set_input_delay 30.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {mon_code[0]}]
set_input_delay 550.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {mon_code[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay [get_ports {vec_valid}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {vec_valid}]
