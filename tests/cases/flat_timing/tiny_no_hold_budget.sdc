create_clock -name clk -period 500 [get_ports clk]
set_input_delay -clock clk -max 100 [get_ports d]
set_input_delay -clock clk -min 50 [get_ports d]
set_output_delay -clock clk -max 100 [get_ports q]
