# Abstract of the placed partition for the top: its LEF, or one timing view a session

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set view $::env(VIEW)
source $::env(TECH_TCL)
set_thread_count $::env(THREADS)
file mkdir $build/abstract

if {$view ne "lef"} {
  foreach lib [set ::libs_$view] {
    read_liberty $lib
  }
}
read_db $build/3_place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  exit
}

# Written without the input drivers, which write_timing_model would count into
# every arc, and with one corner loaded, so that each view has its own
# clock-to-output.
set ::sdc_mode merged
set ::port_drivers 0
read_sdc $::env(SDC)
source $::rc_file
estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $level $build/abstract/${level}_$view.lib
