create_clock -name clk -period 1.111 [get_ports clk]
set_input_delay 0.2 -clock clk [get_ports d]
set_output_delay 0.2 -clock clk [get_ports {q_near q_far}]
