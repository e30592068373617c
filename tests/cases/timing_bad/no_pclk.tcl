# Constraints without pclk
proc after_constraints {} {
  delete_clock [get_clocks pclk]
}
