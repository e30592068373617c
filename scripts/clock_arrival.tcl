# Clock arrival at every register and SRAM of line_store, over both levels

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set report [open [file join $out_dir summary.txt] w]
set figures [open [file join $out_dir figures.txt] w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc figure {name value} {
  puts $::figures "$name $value"
}

# Clock gates that are known to stay shut in this mode
set held_gates $::env(HELD_GATES)

# Limits of the specification's clocking section, in ps
set port_register_limit 30.0
set level_offset_limit 20.0

# Arrival of the rising clock edge, midway between early and late
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || [string match -nocase *inf* $time]} {
      return ""
    }
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Group of a clock pin: its level, register or SRAM
proc sink_group {pin kind} {
  return "[level_of $pin] $kind"
}

# The clock gate whose output has no arrival while its clock input has one,
# found back along the tree from a register clock pin; empty where the clock
# stops for another reason
proc stopping_gate {pin} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    set driver [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == output"] : ""}]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell is_clock_gate]} {
      set clock_input [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"]
      if {[llength $clock_input] == 1 && [arrival $clock_input] ne ""} {
        return [get_full_name $cell]
      }
      return ""
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return ""
}

# Clock pin of the register that holds a path's start or end pin
proc clock_pin_of {pin} {
  lindex [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] 0
}

set held_seen {}
say "line_store clock arrival, $view view, mode $mode, corner $corner"
say "arrival is the rising edge at the clock pin, midway between early and late, with propagated clocks and the derates of $sdc"
say ""

foreach clock_name {clk pclk} {
  set clock [get_clocks -quiet $clock_name]
  if {![llength $clock]} {
    fault "no clock $clock_name"
    continue
  }
  if {![get_property $clock is_propagated]} {
    fault "clock $clock_name is not propagated"
    continue
  }

  # Registers, clock gates left out
  set arrivals [dict create]
  set held [dict create]
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      set gate [stopping_gate $pin]
      if {$gate eq ""} {
        incr missing
      } else {
        dict incr held $gate
      }
      continue
    }
    dict set arrivals [get_full_name $pin] $time
    dict lappend groups($clock_name) [sink_group $pin registers] $time
  }
  if {$missing} {
    fault "$missing registers of $clock_name have no clock arrival"
  }
  dict for {gate count} $held {
    say "  $count registers behind $gate, which passes no clock in $mode"
    if {$gate ni $held_gates} {
      fault "$count registers behind $gate get no $clock_name in $mode"
    }
  }
  figure ${clock_name}_held_off [tcl::mathop::+ 0 {*}[dict values $held]]
  lappend held_seen {*}[dict keys $held]
  if {![dict size $arrivals]} {
    fault "no register on $clock_name"
    continue
  }

  # SRAM clock pins
  foreach ram [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"] {
    foreach pin [get_pins -quiet -of_objects $ram -filter "is_register_clock == 1"] {
      if {[lsearch -exact [get_property $pin clocks] $clock] < 0} {
        continue
      }
      set time [arrival $pin]
      if {$time eq ""} {
        fault "SRAM clock pin [get_full_name $pin] has no arrival"
        continue
      }
      dict lappend groups($clock_name) [sink_group $pin SRAMs] $time
    }
  }

  set all [dict values $arrivals]
  set clock_mean [mean $all]
  set clock_min [tcl::mathfunc::min {*}$all]
  set clock_max [tcl::mathfunc::max {*}$all]
  figure ${clock_name}_register_mean [format %.1f $clock_mean]
  figure ${clock_name}_register_skew [format %.1f [expr {$clock_max - $clock_min}]]
  say "$clock_name at $corner: [llength $all] registers, mean [format %.1f $clock_mean] ps, min [format %.1f $clock_min], max [format %.1f $clock_max], skew [format %.1f [expr {$clock_max - $clock_min}]] ps"
  say [format "  %-20s %8s %8s %8s %8s %8s" group sinks "mean" "min" "max" "skew"]
  foreach group [lsort [dict keys $groups($clock_name)]] {
    set values [dict get $groups($clock_name) $group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set tag [string map {" " _} $group]
    figure ${clock_name}_${tag}_mean [format %.1f [mean $values]]
    figure ${clock_name}_${tag}_min [format %.1f $low]
    figure ${clock_name}_${tag}_max [format %.1f $high]
    say [format "  %-20s %8d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] [mean $values] $low $high [expr {$high - $low}]]
  }

  # Each group of registers must be there
  set levels [expr {$clock_name eq "clk" ? [concat top $block_paths] : "top"}]
  if {$view eq "abstract"} {
    set levels top
  }
  foreach level $levels {
    if {![dict exists $groups($clock_name) "$level registers"]} {
      fault "no $level register on $clock_name"
    }
  }

  # The top's part of the insertion, at each partition's clock pin
  if {$clock_name eq "clk"} {
    foreach path $block_paths {
      set pin [get_pins -quiet $path/clk]
      set time [expr {[llength $pin] ? [arrival $pin] : ""}]
      if {$time eq ""} {
        fault "no clock arrival at $path/clk"
        continue
      }
      set tag [string map {" " _} $path]
      figure clk_${tag}_pin [format %.1f $time]
      set line "  $path/clk at [format %.1f $time] ps"
      if {[dict exists $groups(clk) "$path registers"]} {
        set inside [expr {[mean [dict get $groups(clk) "$path registers"]] - $time}]
        figure clk_${tag}_inside [format %.1f $inside]
        append line ", registers [format %.1f $inside] ps further on average"
      }
      say $line
    }
  }

  # Top registers balanced to the partitions
  if {$clock_name eq "clk" && $view eq "flat"} {
    set top_mean [mean [dict get $groups(clk) "top registers"]]
    foreach path $block_paths {
      if {![dict exists $groups(clk) "$path registers"]} {
        continue
      }
      set offset [expr {$top_mean - [mean [dict get $groups(clk) "$path registers"]]}]
      figure clk_top_minus_${path} [format %.1f $offset]
      set verdict [expr {abs($offset) <= $level_offset_limit ? "within" : "over"}]
      say "  top mean minus $path mean: [format %+.1f $offset] ps, $verdict the $level_offset_limit ps limit"
      if {$verdict eq "over"} {
        fault "top registers [format %+.1f $offset] ps from $path on clk at $corner (limit $level_offset_limit)"
      }
    }
  }

  # Registers on port paths against the clock's mean
  set port_registers [dict create]
  set ends [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000 -endpoint_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 10000000 -endpoint_path_count 1]]
  foreach end $ends {
    if {[$end is_path_delay]} {
      continue
    }
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[get_property $point is_port]} {
        continue
      }
      set cell [get_cells -of_objects $point]
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
        set name [get_full_name $pin]
        if {[dict exists $arrivals $name]} {
          dict set port_registers $name [dict get $arrivals $name]
        }
      }
    }
  }
  if {[dict size $port_registers]} {
    set worst_name ""
    set worst_gap 0.0
    dict for {name time} $port_registers {
      if {abs($time - $clock_mean) >= $worst_gap} {
        set worst_gap [expr {abs($time - $clock_mean)}]
        set worst_name $name
      }
    }
    figure ${clock_name}_port_register_gap [format %.1f $worst_gap]
    set verdict [expr {$worst_gap <= $port_register_limit ? "within" : "over"}]
    say "  [dict size $port_registers] port registers, farthest [format %.1f $worst_gap] ps from the mean ($worst_name), $verdict the $port_register_limit ps limit"
    if {$verdict eq "over"} {
      fault "port register $worst_name [format %.1f $worst_gap] ps from the $clock_name mean at $corner (limit $port_register_limit)"
    }
  } else {
    say "  no port registers"
  }

  # Skew between launch and capture on timed register paths: capture minus
  # launch arrival, so that a positive skew helps setup
  foreach side {max min} check {setup hold} {
    set largest 0.0
    set largest_path ""
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 150] {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      if {[get_property $start is_port] || [get_property $finish is_port]} {
        continue
      }
      set launch [clock_pin_of $start]
      set capture [clock_pin_of $finish]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      set launch [get_full_name $launch]
      set capture [get_full_name $capture]
      if {![dict exists $arrivals $launch] || ![dict exists $arrivals $capture]} {
        continue
      }
      set skew [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
      if {abs($skew) > abs($largest)} {
        set largest $skew
        set largest_path "[get_full_name $start] -> [get_full_name $finish], slack [format %.1f [get_property $end slack]] ps"
      }
    }
    if {$largest_path ne ""} {
      figure ${clock_name}_${check}_path_skew [format %.1f $largest]
      say "  largest capture minus launch arrival on $check paths within 150 ps of slack: [format %+.1f $largest] ps, $largest_path"
    }
  }
  say ""
}

foreach gate $held_gates {
  if {$gate ni $held_seen} {
    fault "$gate is listed as shut but passes the clock"
  }
}

close $figures
close $report
finish arrival
