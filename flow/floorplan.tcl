# Stage 1: outline, macros, pins and scan flops

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir scan.tcl]
check_constrained

# The top's length follows the partition's abstract: the west region and a
# channel, then the columns, with a channel on each side of every edge slot
if {[info exists partition_master]} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set column_width [expr {[[[ord::get_db] findMaster $partition_master] getWidth] / double($dbu)}]
  set columns [llength $partitions]
  set length [expr {$west_region_width + $columns * $column_width
    + ($columns - 1) * ($slot_width + 2 * $channel) + $channel}]
  set die_area [list 0 0 [format %.3f $length] $die_height]
  set core_area $die_area
  puts "floorplan: $columns columns of [format %.3f $column_width] um give a strip of [format %.3f $length] x $die_height um"
}

initialize_floorplan -die_area $die_area -core_area $core_area -site $::site
source $::platform_dir/openRoad/make_tracks.tcl
lassign $::signal_layers($level) bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer

source [file join $flow_dir $level floorplan.tcl]
check_macros $macro_orientations

scan_swap scan_en
set regions [file join $flow_dir $level regions.tcl]
if {[file exists $regions]} {
  source $regions
}

report_design_area
write_db $build/1_floorplan.odb
