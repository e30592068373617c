# Stage 5: global route with repair (ROUTE_STEP global), then detailed route
# (ROUTE_STEP detailed)

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir report.tcl]
set start [clock seconds]
set step $::env(ROUTE_STEP)

read_modes
set_extraction_rules_file $::rcx_rules
set_routing_layers -signal [join $signal_route_layers -] -clock [join $clock_route_layers -]

if {$step eq "global"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $build/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_stage grt_first [expr {[clock seconds] - $start}]

  # Repair on the global routes, then route the nets it touched again
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $::hold_cells
  set_input_hold $input_hold_margin
  repair_timing -hold -hold_margin $hold_margin
  set_input_hold 0
  set_dont_use $::dont_use
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
  check_placement
  global_connect
  check_supplies {VDD VSS}

  estimate_parasitics -global_routing
  report_stage grt [expr {[clock seconds] - $start}]
  report_modes grt
  write_guides $build/5_1_grt.guide
  write_db $build/5_1_grt.odb
  exit
}

read_guides $build/5_1_grt.guide
set markers $build/reports/route_drc.rpt
detailed_route -output_drc $markers -verbose 1

# Repair on extracted wires. Each round routes its changes and is undone if it
# loses.
unset_dont_use $::hold_cells
set_input_hold $input_hold_margin
repair_routed_timing -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::rcx_rules] -route_args [list -output_drc $markers]
set_input_hold 0
set_dont_use $::dont_use
global_connect
check_supplies {VDD VSS}
detailed_route -check_only -output_drc $markers
set stream [open $markers]
puts "route: [regexp -all -line {^violation type:} [read $stream]] violations left"
close $stream
write_db $build/5_2_route.odb
