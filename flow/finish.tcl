# Stage 6: fill, the final database, DEF, netlist and parasitics (FINISH_STEP
# final), or one corner's timing view of the finished layout, in a session of
# its own (FINISH_STEP view with VIEW ss, tt or ff)

set step $::env(FINISH_STEP)

# A view loads one corner alone, so that its clock-to-output is that corner's.
# It is written without the input drivers, which would count into every arc.
if {$step eq "view"} {
  set level $::env(LEVEL)
  set build $::env(BUILD_DIR)
  set view $::env(VIEW)
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)
  file mkdir $build/abstract
  foreach lib [set ::libs_$view] {
    read_liberty $lib
  }
  read_db $build/6_final.odb
  set ::sdc_mode merged
  set ::port_drivers 0
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $build/final.spef
  write_timing_model -library_name ${level}_$view -cell_name $level $build/abstract/${level}_$view.lib
  exit
}

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir report.tcl]
set start [clock seconds]
read_modes

# Fill every gap in the rows, each with fillers of its neighbours' flavour,
# then hold the wires to the rules again
set fillers {}
foreach cell $::fill_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement
check_supplies {VDD VSS}
set markers $build/reports/final_drc.rpt
drt::check_drc -output_file $markers
set stream [open $markers]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set opens [check_wiring]
puts "finish: $violations rule violations, $opens wiring faults"
if {$violations > 0 || $opens > 0} {
  error "the routed layout has $violations rule violations and $opens wiring faults, see $markers"
}

# The database and DEF go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/final.def
write_verilog $build/final.v
write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef

extract_parasitics -ext_model_file $::rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final [expr {[clock seconds] - $start}]
report_modes final

# The cells and area above include the fillers
set fill_count 0
set fill_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fillers} {
    incr fill_count
    set fill_area [expr {$fill_area + [$master getWidth] * [$master getHeight]}]
  }
}
set stream [open $build/reports/final.txt a]
foreach {name value} [list fill_cells $fill_count fill_area_um2 [format %.0f [expr {$fill_area / double([$block getDbUnitsPerMicron]) ** 2}]]] {
  puts "final: $name $value"
  puts $stream "$name $value"
}
close $stream
