# u_column2's landing gate held shut as well
proc after_constraints {} {
  set_case_analysis 0 [get_pins u_column2/u_fetch.u_land_gate.u_cell/ENA]
}
