# Session set-up shared by the stages: technology, design, libraries and constraints

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $::env(TECH_TCL)
source [file join $flow_dir $level settings.tcl]
source [file join $flow_dir checks.tcl]
source $::env(LAYOUT_HOOKS)
set_thread_count $::env(THREADS)

# Hardened blocks of the level, from the level below
set block_lefs {}
set block_libs {ss {} ff {}}
if {[info exists ::env(BLOCK_LEFS)]} {
  set block_lefs $::env(BLOCK_LEFS)
  set block_libs [dict create ss $::env(BLOCK_LIBS_SS) ff $::env(BLOCK_LIBS_FF)]
}

# Design and timing corners
if {[info exists ::env(NETLIST)]} {
  foreach lef [concat $::tech_lefs $::macro_lefs $block_lefs] {
    read_lef $lef
  }
}
define_corners ss ff
foreach lib [concat $::libs_ss [dict get $block_libs ss]] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::libs_ff [dict get $block_libs ff]] {
  read_liberty -corner ff $lib
}
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(DATABASE)
}
set block [ord::get_db_block]

# Constraints of functional operation. Placement repairs setup alone, so the
# shift paths, which the merged mode would add at the functional period, are
# left to the stages that repair hold.
set ::sdc_mode func
read_checked_sdc $::env(SDC)
set ::rc_file $::rc_files($level)
source $::rc_file
set_dont_use $::dont_use
block_net_cures 0

# The clock nets' routing rules hold in every later session
if {[info exists partition_trunk] && [$block findNet trunk_root] ne "NULL"} {
  source [file join $flow_dir trunk.tcl]
  trunk_routing_rules
  tree_routing_rules
}
