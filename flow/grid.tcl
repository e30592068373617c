# Stage 2: taps, power grid and pins

source [file join [file dirname [info script]] load.tcl]

tapcell -distance $tap_distance -tapcell_master $::tap_cell -endcap_master $::tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
source [file join $flow_dir $level grid.tcl]

# Pins go in after the grid, so that they keep clear of its straps
source [file join $flow_dir $level pins.tcl]

check_supplies {VDD VSS}
write_db $build/2_grid.odb
