create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 200 -clock clk [get_ports a]
set_output_delay 200 -clock clk [get_ports {y z w}]
