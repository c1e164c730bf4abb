create_clock -name clk -period 4.0 [get_ports clk]
set_input_delay -clock clk -max 2.0 [get_ports reset_n]
set_input_delay -clock clk -min 0.0 [get_ports reset_n]
