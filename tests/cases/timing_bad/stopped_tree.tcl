# u_column2's clock tree cut at its root buffer
proc after_constraints {} {
  set_disable_timing [get_cells u_column2/clkbuf_0_clk]
}
