# 60 ps of hold uncertainty in place of 8
proc after_constraints {} {
  set_clock_uncertainty -hold 60 [get_clocks {clk pclk}]
}
