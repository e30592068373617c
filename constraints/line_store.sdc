# line_store timing constraints, in ps and fF
#
# Read through line_store_func.sdc or line_store_shift.sdc. The layout may
# also read this file with ::sdc_mode set to merged: functional clocks and
# budgets with scan_en free, so that repair sees the hold of the shift paths.
# Set ::port_drivers to 0 to leave out the input drivers.

source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode] || $::sdc_mode ni {func shift merged}} {
    error "line_store.sdc: set ::sdc_mode to func, shift or merged"
}
set period(clk) [expr {$::sdc_mode eq "shift" ? 10000.0 : 943.0}]
set period(pclk) 10000.0

# Clocks

create_clock -name clk -period $period(clk) [get_ports clk]
create_clock -name pclk -period $period(pclk) [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk pclk}]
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
    set_driving_cell -lib_cell BUFx6f_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
}
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers, -min 0

set outside(clk) [at_mean_arrival clk]
set outside(pclk) [at_mean_arrival pclk]

proc port_budget {outside late ports {add {}}} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {![llength $inputs] && ![llength $outputs]} { error "line_store.sdc: no port in $ports" }
    if {[llength $inputs]} {
        set_input_delay {*}$outside {*}$add -max $late $inputs
        set_input_delay {*}$outside -add_delay -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside {*}$add -max $late $outputs
        set_output_delay {*}$outside -add_delay -min 0 $outputs
    }
}

# Reconstruction pipes
port_budget $outside(clk) 380 [get_ports pipe*]

# Filters
port_budget $outside(clk) 425 [get_ports filter*]

# APB
port_budget $outside(pclk) 5000 [get_ports apb_*]

# Scan: chains 0 to 142 shift on clk, chain 143 on pclk. In functional
# operation the clk chains' outputs are timed like the pipe ports beside them.
set pclk_chain [get_ports {scan_in[143] scan_out[143]}]
set clk_chains {}
for {set chain 0} {$chain < 143} {incr chain} {
    lappend clk_chains {*}[get_ports [list scan_in\[$chain\] scan_out\[$chain\]]]
}
port_budget $outside(clk) [expr {$::sdc_mode eq "shift" ? 4000 : 380}] $clk_chains
port_budget $outside(pclk) 4000 $pclk_chain

# scan_en reaches the registers of both clocks
if {$::sdc_mode eq "shift"} {
    port_budget $outside(clk) 4000 [get_ports scan_en]
    port_budget $outside(pclk) 4000 [get_ports scan_en] -add_delay
} elseif {$::sdc_mode eq "merged"} {
    port_budget $outside(clk) 0 [get_ports scan_en]
    port_budget $outside(pclk) 0 [get_ports scan_en] -add_delay
}

# Crossings between clk and pclk
#
# The two clocks are asynchronous. Every crossing is a synchronizer's first
# stage or data held still under a synchronized handshake (apply, snapshot),
# so each path is bounded by the shorter period, which keeps it well inside
# the two stages that qualify it. Hold does not apply between unrelated edges.

set crossing_bound [expr {min($period(clk), $period(pclk))}]

# Apply request and held CONTROL into the main domain
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound

# Acknowledges and held status into the APB domain
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound

# Asynchronous clocks: no hold relation between their edges
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous clocks: no hold relation between their edges
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets
#
# rst_n and presetn are asynchronous and go only to their two-stage
# synchronizers, so they get the same bound and no hold check.

# Raw resets into their synchronizers. Each is given a delay of 0 on the
# clock of its synchronizer, so that the layout's timer has an arrival to
# bound and sees the first stage's input as constrained.
port_budget $outside(clk) 0 [get_ports rst_n]
port_budget $outside(pclk) 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $crossing_bound

# Raw resets arrive at any time: no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
