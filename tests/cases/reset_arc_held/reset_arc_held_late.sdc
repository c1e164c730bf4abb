create_clock -name clk -period 5.34 [get_ports clk]
set_input_delay -clock clk -max 0.5 [get_ports reset_n]
set_input_delay -clock clk -min 0.0 [get_ports reset_n]
