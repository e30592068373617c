# Stage 5: global route with repair (ROUTE_STEP global), detailed route
# (ROUTE_STEP detailed), and the ECO on extracted wires (ROUTE_STEP eco)

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir report.tcl]
set start [clock seconds]
set step $::env(ROUTE_STEP)

proc report_route_markers {markers} {
  set stream [open $markers]
  puts "route: [regexp -all -line {^violation type:} [read $stream]] violations left"
  close $stream
}

# Estimates use the layer RC that the technology set-up fits to extraction,
# not the kit's extraction rules, which would take their place. The ECO
# starts from the detailed route's extraction.
if {$step eq "eco"} {
  read_modes $build/route.spef
} else {
  read_modes
}
set_routing_layers -signal [join $signal_route_layers -] -clock [join $clock_route_layers -]

if {$step eq "global"} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # Nets with a pin on a partition or an SRAM keep to their own layers in
  # both routers. Given to the global route alone, the range left their wire
  # on M2 and M3, since the detailed router chooses its own layers within the
  # guides' gcells.
  if {[info exists block_net_layers]} {
    set block_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
          lappend block_nets [$net getName]
          break
        }
      }
    }
    hold_net_routing $block_nets [join $block_net_layers -] {} {}
    puts "route: [llength $block_nets] nets with a pin on a partition or an SRAM on [join $block_net_layers -]"
  }

  # Long signal nets go first and keep near their span, in their layer range.
  # Left to themselves, the detailed router led some of the repeated control
  # and reset nets round the crowded north margin, 40 to 70 ps slower than
  # the global route had them.
  if {[info exists long_net_span]} {
    set dbu [$block getDbUnitsPerMicron]
    set on_blocks [dict create]
    foreach name $block_nets {
      dict set on_blocks $name 1
    }
    set long 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      set box [$net getTermBBox]
      set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
      if {$span < $long_net_span} {
        continue
      }
      set name [$net getName]
      set layers [expr {[dict exists $on_blocks $name] ? $block_net_layers : $signal_route_layers}]
      hold_net_routing [list $name] [join $layers -] [expr {round($span * 1.25 + 5)}] {}
      incr long
    }
    puts "route: $long signal nets of $long_net_span um or more routed first"
  }

  global_route -congestion_report_file $build/reports/congestion.rpt
  estimate_parasitics -global_routing
  report_stage grt_first [expr {[clock seconds] - $start}]

  # Repair on the global routes, then route the nets it touched again
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin [dict get $setup_margins grt]
  unset_dont_use $::hold_cells
  set_input_hold $input_hold_margin
  repair_hold [dict get $hold_margins grt] $hold_missed_only
  set_input_hold 0
  set_dont_use $::dont_use
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
  check_placement
  global_connect
  check_supplies {VDD VSS}

  estimate_parasitics -global_routing
  report_stage grt [expr {[clock seconds] - $start}]
  report_modes grt
  write_guides $build/5_1_grt.guide
  write_db $build/5_1_grt.odb
  write_def $build/grt.def
  exit
}

if {$step eq "detailed"} {
  read_guides $build/5_1_grt.guide
  set markers $build/reports/route_drc.rpt
  detailed_route -output_drc $markers -verbose 1
  global_connect
  check_supplies {VDD VSS}
  report_route_markers $markers

  # Timing on the extracted wires before the ECO, read back as the final
  # stage does
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $build/route.spef
  read_spef $build/route.spef
  report_stage route [expr {[clock seconds] - $start}]
  report_modes route
  write_db $build/5_2_route.odb
  exit
}

# ECO on extracted wires: each round of repair routes its changes and is
# undone if it loses. The stage lists what it added and resized.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set markers $build/reports/eco_drc.rpt

# The trunk's balance on extracted wires, routed before the repair. Only the
# new cells may move while they are legalized.
if {[info exists partition_trunk]} {
  source [file join $flow_dir trunk.tcl]
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $build/eco_trunk.spef
  read_spef $build/eco_trunk.spef
  global_route -start_incremental
  set ::trunk_cells {}
  set touched [gate_eco_retap]
  lappend touched {*}[trunk_eco_balance]
  if {[llength $touched] > 0} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::trunk_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach net $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if {[llength $touched] > 0} {
    detailed_route -output_drc $markers -verbose 1
  }
}

# Endpoints under the hold margin that the repair leaves (it stops with
# RSZ-0064 on some scan inputs) get a delay cell right in front of the pin,
# where setup at SS has room for it. Only the new cells may move while they
# are legalized, and only their nets are routed again.
proc mend_hold_endpoints {margin delay_cell setup_room markers} {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build/eco_mend.spef
  read_spef $::build/eco_mend.spef
  set pins {}
  foreach mode {func shift} prefix {"" shift_} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scene ${prefix}ff -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $pins $name]} {
        continue
      }
      set setup [get_property [lindex [find_timing_paths -path_delay max -scene ${prefix}ss -to $pin] 0] slack]
      if {$setup < $setup_room} {
        puts "eco: hold at $name [format %.1f [get_property $path slack]] ps left, setup [format %.1f $setup] ps has no room"
        continue
      }
      dict set pins $name [list $pin [get_property $path slack]]
    }
  }
  set_mode func
  if {[dict size $pins] == 0} {
    return
  }
  global_route -start_incremental
  set new {}
  set touched {}
  dict for {name item} $pins {
    lassign $item pin slack
    set inst [$block findInst [get_full_name [insert_buffer -buffer_cell $delay_cell -load_pins $pin \
      -buffer_name hold_mend -net_name hold_mend]]]
    lappend new $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend touched [$iterm getNet]
      }
    }
    puts "eco: delay cell [$inst getName] in front of $name (hold [format %.1f $slack] ps)"
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $markers -verbose 1
}

unset_dont_use $::hold_cells
set_input_hold $input_hold_margin
repair_on_extraction [dict get $setup_margins eco] [dict get $hold_margins eco] $::rcx_rules $markers
mend_hold_endpoints [dict get $hold_margins eco] HB1xp67_ASAP7_75t_R [expr {[dict get $setup_margins eco] + 60}] $markers
set_input_hold 0
set_dont_use $::dont_use
global_connect
check_supplies {VDD VSS}
check_routes $markers
report_route_markers $markers

set added [dict create]
set resized [dict create]
set removed 0
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    dict incr added $master
  } elseif {[dict get $before $name] ne $master} {
    dict incr resized "[dict get $before $name] to $master"
  }
}
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set stream [open $build/reports/eco_changes.txt w]
foreach {kind counts} [list added $added resized $resized] {
  dict for {master count} $counts {
    puts $stream "$kind $count $master"
  }
}
puts $stream "removed $removed"
close $stream
puts "eco: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, [tcl::mathop::+ 0 {*}[dict values $resized]] resized, $removed removed"
report_stage eco [expr {[clock seconds] - $start}]
report_modes eco
write_db $build/5_3_eco.odb
