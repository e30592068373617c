# Timing of both modes behind the clock tree, and the figures of a stage

# Functional scenes ss and ff, shift scenes shift_ss and shift_ff. Port
# budgets count from the mean arrival of the built tree.
#
# Each budget counts from the clock pin of one register, which the SDC picks
# by the arrivals that the scenes hold when it is read. A given SPEF is read
# into each mode's scenes ahead of its SDC: picked on bare wires, the top's
# pclk budgets of release 1.2 counted from a register 8.9 ps later at FF than
# the one sign-off picks (runs/flow_hold.rst).
proc read_modes {{spef ""}} {
  set ::clock_tree_built 1
  foreach mode {func shift} prefix {"" shift_} {
    set_mode $mode
    if {$mode ne "func"} {
      define_scene ${prefix}ss -mode $mode -liberty [concat $::libs_ss [dict get $::block_libs ss]]
      define_scene ${prefix}ff -mode $mode -liberty [concat $::libs_ff [dict get $::block_libs ff]]
    }
    if {$spef ne ""} {
      read_spef $spef
    }
    set ::sdc_mode $mode
    read_checked_sdc $::env(SDC)
  }
  set_mode func
  source $::rc_file
  set_dont_use $::dont_use
}

# Hold repair can ask each input of a partition for more than its budget's
# minimum of 0. The top reaches the partition's clock pin through a deeper
# tree, whose early and late derates take that much from the hold of these
# paths, and a hold cell there costs twice its delay in setup at SS.
proc set_input_hold {margin} {
  if {$margin == 0 && ![info exists ::input_hold_set]} {
    return
  }
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  foreach mode {func shift} {
    set_mode $mode
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$margin}] $inputs
  }
  set_mode func
  set ::input_hold_set 1
}

# Registers that a port reaches or that reach a port, without the scan ports,
# which only the chains' ends touch
proc port_registers {} {
  set inputs {}
  set outputs {}
  foreach port [get_ports *] {
    if {[get_name $port] eq "clk" || [string match scan_* [get_name $port]]} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  set registers {}
  foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_full_name $cell] 0
  }
  set found {}
  foreach cell [concat \
      [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set found $name 1
    }
  }
  return [dict keys $found]
}

# Spread of the register clock arrivals at each corner, and the worst port
# register and SRAM clock pin against the mean
proc clock_spread {} {
  set ports [port_registers]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  set figures {}
  dict for {scene pins} [::clock_arrival::sinks clk] {
    if {[string match shift_* $scene]} {
      continue
    }
    set mean [::clock_arrival::mean $pins]
    set times [dict values $pins]
    set port_gap 0.0
    dict for {pin time} $pins {
      if {[get_full_name [$pin instance]] in $ports} {
        set port_gap [expr {max($port_gap, abs($time - $mean))}]
      }
    }
    set macro_gap 0.0
    foreach pin $macro_pins {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set macro_gap [expr {max($macro_gap, abs(($early + $late) / 2 - $mean))}]
      }
    }
    dict set figures macro_clock_gap_${scene}_ps [format %.1f $macro_gap]
    dict set figures clock_mean_${scene}_ps [format %.1f $mean]
    dict set figures clock_spread_${scene}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    dict set figures port_register_gap_${scene}_ps [format %.1f $port_gap]
  }
  dict set figures port_registers [llength $ports]
  return $figures
}

# The stage's figures with both modes, written beside those of report_stage
proc report_modes {stage} {
  set figures [clock_spread]
  dict set figures shift_setup_wns_ss_ps [format %.1f [sta::worst_slack -max -scene shift_ss]]
  dict set figures shift_hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene shift_ff]]
  dict set figures hold_wns_ss_ps [format %.1f [sta::worst_slack -min -scene ss]]
  dict set figures hold_tns_ff_ps [format %.1f [sta::total_negative_slack -min -scene ff]]
  set stream [open [file join $::build reports $stage.txt] a]
  dict for {name value} $figures {
    puts "$stage: $name $value"
    puts $stream "$name $value"
  }
  close $stream
  report_checks -path_delay min -scenes shift_ff -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > [file join $::build reports ${stage}_shift_hold.txt]
  report_clock_skew -digits 1 > [file join $::build reports ${stage}_skew.txt]
  report_clock_latency -digits 1 >> [file join $::build reports ${stage}_skew.txt]
}
