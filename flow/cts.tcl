# Stage 4: clock tree, then setup and hold repair in both modes

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir modes.tcl]
set start [clock seconds]

# Each chain runs from its scan input to its scan output through buffers and
# inverters alone, and holds no more flops than the limit.
proc check_scan_chains {chains limit} {
  set block [ord::get_db_block]
  set faults 0
  set on_chains 0
  foreach {clock range} $chains {
    lassign $range first last
    for {set k $first} {$k <= $last} {incr k} {
      set net [[$block findBTerm "scan_in\[$k\]"] getNet]
      set length 0
      set end ""
      while {$end eq ""} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
          set end "a fork of [llength $next]"
        } elseif {[lindex $next 0] eq "scan_out\[$k\]"} {
          set end ok
        } elseif {[string match scan_out* [lindex $next 0]]} {
          set end [lindex $next 0]
        } elseif {[incr length] > $limit} {
          set end "over $limit flops"
        } else {
          set net [[flop_output [lindex $next 0]] getNet]
        }
      }
      if {$end ne "ok"} {
        puts "FAIL scan chain $k on $clock ends at $end after $length flops"
        incr faults
      }
      incr on_chains $length
    }
  }
  set flops [llength [lmap inst [$block getInsts] {expr {[is_scan_flop $inst] ? $inst : [continue]}}]]
  if {$on_chains != $flops} {
    puts "FAIL $on_chains of $flops scan flops are on the chains"
    incr faults
  }
  if {$faults > 0} {
    error "$faults scan chain faults"
  }
  puts "scan: $flops flops on [expr {[llength $chains] / 2}] clocks' chains, each within $limit"
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

source [file join $flow_dir scan.tcl]

# Clock gates at the centre of their registers, so that each gate's own tree
# stays short and the tree above it waits less for it
if {[info exists center_clock_gates] && $center_clock_gates} {
  set moved 0
  foreach inst [$block getInsts] {
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[$gclk getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved
  }
  detailed_placement
  puts "cts: $moved clock gates at the centre of their registers"
}

# Clock tree. The SRAMs' clock pins are sinks of the register tree, and the
# skew bound keeps the port registers near the mean arrival.
unset_dont_use $::clock_cells
if {[info exists partition_trunk]} {
  source [file join $flow_dir trunk.tcl]
  foreach name $partitions {
    [$block findITerm $name/clk] disconnect
  }
}
build_clock_tree $::clock_cells $clock_skew_limit $clock_sink_slew $clock_leaf_slew $clock_gate_copies $clock_double_spacing
set_dont_use $::dont_use

# Scan chains along the tree's leaves
scan_order_by_leaves $scan_chains $async_inputs $scan_chain_limit
check_scan_chains $scan_chains $scan_chain_limit

read_modes
if {[info exists partition_trunk]} {
  build_partition_trunk
  trunk_routing_rules
  tree_routing_rules
  balance_partition_trunk
  trunk_write_estimate $build/reports/trunk_estimate.txt
  set_dont_touch [get_nets [lmap net $::trunk_nets {$net getName}]]
  set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
}
estimate_parasitics -placement
report_clock_skew -digits 1

# Setup first, then hold at FF in both modes with the delay cells freed
repair_design
repair_timing -setup -setup_margin [dict get $setup_margins cts]
unset_dont_use $::hold_cells
set_input_hold $input_hold_margin
repair_hold [dict get $hold_margins cts] $hold_missed_only
set_input_hold 0
set_dont_use $::dont_use
detailed_placement
check_placement
check_macros $macro_orientations

global_connect
check_supplies {VDD VSS}

estimate_parasitics -placement
source [file join $flow_dir report.tcl]
report_stage cts [expr {[clock seconds] - $start}]
report_modes cts

write_db $build/4_cts.odb
