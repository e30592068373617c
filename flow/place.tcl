# Stage 3: placement with scan chains, repair and legalization

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir scan.tcl]
set start [clock seconds]

# Timing-driven placement weights nets by slack but leaves the netlist alone.
# Its own repair added about 5,900 buffers and inverters to the partition in
# release 1.2, which the repairs below did not need for any limit.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
scan_stitch $scan_chains $async_inputs $scan_chain_limit
global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $place_density

# A buffer at every port. buffer_ports passes by scan_en, which is under case
# analysis in functional mode, so its buffer goes in by hand, and repair
# builds the tree below it to every scan flop and clock gate.
estimate_parasitics -placement
keep_port_buffers
buffer_ports
set enable_net [[$block findBTerm scan_en] getNet]
insert_buffer -net [$enable_net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_buffer -net_name scan_en_buffered
repair_design_with_case_ports
repair_timing -setup -setup_margin [dict get $setup_margins place]
detailed_placement
improve_placement
check_placement
check_macros $macro_orientations

# New buffers and resized cells need their supply pins joined
global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
source [file join $flow_dir report.tcl]
report_stage place [expr {[clock seconds] - $start}]

write_db $build/3_place.odb
write_def $build/placed.def
write_verilog $build/placed.v
