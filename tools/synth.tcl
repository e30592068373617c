# gatesyn script: gatesyn tools/synth.tcl LEVEL TECH_TCL SDC OUT_DIR RTL_FILES..
#
# Environment: SYNTH_THREADS, SYNTH_BLACKBOX (modules kept as boxes),
# SYNTH_BLOCK_LIBS (slow-corner Liberty of hardened blocks, read in place of
# their boxes once the layout has written them), SYNTH_PARAMETERS (NAME=VALUE
# words for the top, to size a variant).

lassign $argv level tech sdc out_dir
set rtl [lrange $argv 4 end]
if {![llength $rtl]} { error "synth.tcl: no RTL files" }
source $tech

set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads

# Libraries: slow corner, three flavours, SRAMs last
read_liberty {*}$::libs_ss
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
if {[llength $block_libs]} {
    read_liberty {*}$block_libs
}

# Scan flops come in at the layout's scan step, so synthesis maps plain ones.
set_dont_use [concat $::dont_use $::scan_family]
set_tie_cells -high $::tie_high -low $::tie_low

# Wire estimate from the layers and the set-up's RC
read_lef {*}$::tech_lefs {*}$::macro_lefs
flow_source $::rc_file

# Design
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOX)] && ![llength $block_libs]} {
    set boxes $::env(SYNTH_BLACKBOX)
}
set read_options [list -top $level]
foreach box $boxes {
    lappend read_options -blackbox $box
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend read_options -parameter $parameter
    }
}
read_rtl {*}$read_options {*}$rtl

# Registers pair by name and polarity with the RTL, so that sign-off's proofs
# can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir
synthesize -effort high -goal speed -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv

# Flavour shares and kinds of cell, for the counts the plan is sized by
set count [dict create total 0 flops 0 buffers 0 ties 0 macros 0 clock_gates 0 L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr count total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} { dict incr count $flavour }
    if {[string match DFF* $master] || [string match SDF* $master]} { dict incr count flops }
    if {[string match BUF* $master] || [string match INV* $master]} { dict incr count buffers }
    if {[string match TIE* $master]} { dict incr count ties }
    if {[string match ICG* $master]} { dict incr count clock_gates }
    if {[get_property $cell is_macro]} { dict incr count macros }
}
set stream [open $out_dir/counts.txt w]
puts $stream "level $level"
dict for {key value} $count {
    puts $stream [format "%-12s %7d" $key $value]
}
set standard [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$standard} {
    puts $stream [format "%-12s %7.1f%%" slvt_share [expr {100.0 * [dict get $count SL] / $standard}]]
}
puts $stream [format "%-12s %7.1f" worst_slack [worst_slack -max]]
close $stream
