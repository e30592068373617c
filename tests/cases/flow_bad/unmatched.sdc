# The second delay names a port that the design lacks
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d_in]
set_input_delay -clock clk 100 [get_ports d_inn]
