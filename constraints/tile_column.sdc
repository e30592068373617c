# tile_column timing constraints, in ps and fF
#
# Read through tile_column_func.sdc or tile_column_shift.sdc. The layout may
# also read this file with ::sdc_mode set to merged: functional clock and
# budgets with scan_en free, so that repair sees the hold of the shift paths.
# Set ::port_drivers to 0 to leave out the input drivers, for timing views.

source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode] || $::sdc_mode ni {func shift merged}} {
    error "tile_column.sdc: set ::sdc_mode to func, shift or merged"
}
set period [expr {$::sdc_mode eq "shift" ? 10000.0 : 943.0}]

# Clock

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have one nominal view, which every corner reads, so their delays
# take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Scan enable

if {$::sdc_mode eq "func"} {
    # Functional operation holds scan_en low.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads

if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx6f_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# Port budgets
#
# Each budget is the time outside the partition, counted from the mean clock
# arrival at the registers, with -min 0. The top adds to the pipe and filter
# ports its own port buffer (a BUFx2 into 5 fF takes 43 ps at SS, 46 with the
# derate), the 6 um margin between its edge and ours (under 1 ps), and up to
# 20 ps between its mean clock arrival and ours: 70 ps on the top's budgets.
#
#   pipe side (recon, pred_req, pred_rsp)    380 + 70 = 450
#   filter side (filter_req, filter_rsp)     425 + 70 = 495
#
# The edge stores and the top's configuration, status and reset registers
# stand next to the column. They launch from a register (clk to Q at SS is up
# to 150 ps into a long wire) or capture through one or two gates, over at most
# 60 um of slot and channel with one buffer. That is about 250 ps with the
# derate and the clock offset; they get 40% of the cycle, as the pipes do.
#
#   edge_*, cfg_*, status_*, rst_n           380
#
# Scan ports sit on the north edge with the pipe ports. While shifting, the
# top takes 40% of the 10 ns cycle, plus up to 1.2 mm of wire across the strip
# for scan_en (620 ps at SS with LVT repeaters): 5 ns here.
#
#   scan_in, scan_out                        450, shift 5000
#   scan_en                                  shift 5000, merged 0

set outside [at_mean_arrival clk]

proc port_budget {outside late patterns} {
    foreach pattern $patterns {
        if {![llength [get_ports -quiet $pattern]]} { error "tile_column.sdc: no port matches $pattern" }
    }
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $late $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $late $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

# Reconstruction and prediction ports
port_budget $outside 450 {recon_* pred_req_* pred_rsp_*}

# Filter ports
port_budget $outside 495 {filter_req_* filter_rsp_*}

# Edge stores
port_budget $outside 380 {edge_wr_* edge_rd_* edge_rsp_* edge_east_present edge_west_present}

# Configuration, status and reset
port_budget $outside 380 {cfg_* status_* rst_n}

# Scan
if {$::sdc_mode eq "shift"} {
    port_budget $outside 5000 {scan_in scan_out scan_en}
} else {
    port_budget $outside 450 {scan_in scan_out}
}
if {$::sdc_mode eq "merged"} {
    port_budget $outside 0 {scan_en}
}
