# A clock and nothing else: d_in and q_out have no delay
create_clock -name clk -period 943 [get_ports clk]
