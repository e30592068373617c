# clk at 750 ps in place of 943
proc after_constraints {} {
  create_clock -name clk -period 750 [get_ports clk]
  set_propagated_clock [get_clocks clk]
}
