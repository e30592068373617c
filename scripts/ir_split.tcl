# Static IR drop of one level, split between the top and its partitions

source $::env(TECH_TCL)
set level $::env(LEVEL)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Limits and SRAM power of the level, then any tightened limits of a test
set limits [read [open $::env(LIMITS_TOML)]]
if {![regexp {ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit(ir_drop_pct)]} {
  error "$::env(LIMITS_TOML) gives no ir_drop_pct"
}
set sram_mw [dict create]
foreach {-> master milliwatts} [regexp -all -inline {macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set sram_mw $master $milliwatts
}
if {[info exists ::env(LIMITS)]} {
  source $::env(LIMITS)
}

# Design at the typical corner, with extracted wires
set block_libs {}
if {[info exists ::env(BLOCK_LIBS)]} {
  set block_libs $::env(BLOCK_LIBS)
}
foreach lib [concat $::libs_tt $block_libs] {
  read_liberty $lib
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Test cases change the design in memory here, never on disk
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The flow keeps no workload activity, so every input toggles 0.1 times a
# cycle and the activity is propagated through the logic. That overstates the
# partition's logic power against the testbench workload.
set_power_activity -input -activity 0.1 -duty 0.5
report_power -format json -digits 6 > $out/power.json
set groups [read [open $out/power.json]]
foreach group {Total Macro} {
  if {![regexp "\"$group\": \{\[^\}\]*\"total\": (\[-+.e0-9\]+)" $groups -> group_w($group)]} {
    error "power report has no $group group"
  }
}
set logic_w [expr {$group_w(Total) - $group_w(Macro)}]

# SRAMs draw the specification's power in place of their views', and each
# partition what its own level draws
set sram_w 0.0
set partition_w 0.0
set partitions {}
set sram_count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set watts [expr {[dict get $sram_mw $master] / 1000.0}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set sram_w [expr {$sram_w + $watts}]
    dict incr sram_count $master
  } elseif {[[$inst getMaster] isBlock]} {
    if {![info exists ::env(PARTITION_POWER)]} {
      error "no power given for partition [$inst getName]"
    }
    set watts [string trim [read [open $::env(PARTITION_POWER)]]]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set partition_w [expr {$partition_w + $watts}]
    lappend partitions [$inst getName]
  }
}
foreach master [dict keys $sram_mw] {
  if {![dict exists $sram_count $master]} {
    error "$level has no $master, for which the limits give a power"
  }
}
set total_w [expr {$logic_w + $sram_w + $partition_w}]
set stream [open $out/power.txt w]
puts $stream $total_w
close $stream
puts [format "power: logic %.2f mW, SRAMs %.2f mW, partitions %.2f mW, total %.2f mW" \
  [expr {$logic_w * 1e3}] [expr {$sram_w * 1e3}] [expr {$partition_w * 1e3}] [expr {$total_w * 1e3}]]
if {[info exists ::env(POWER_ONLY)]} {
  exit 0
}

# Feeds. The top takes its bump points, written by its grid stage, each the
# width of the M9 strap that it sits on. A partition keeps only its M6 pins,
# as the top joins nothing else; its M1 and M2 pin stubs are dropped in
# memory, and the rails they end stay.
set supply {VDD 0.7 VSS 0.0}
set feeds [dict create]
if {[info exists ::env(SOURCES)]} {
  set text [read [open $::env(SOURCES)]]
  foreach net [dict keys $supply] {
    if {![regexp "sources\\.$net\\s*=\\s*\\\[(\[^\n\]*)\\\]" $text -> points]} {
      error "$::env(SOURCES) has no sources for $net"
    }
    set file $out/$net.vsrc
    set stream [open $file w]
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $points] {
      set size 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
            continue
          }
          set xdbu [$block micronsToDbu $x]
          set ydbu [$block micronsToDbu $y]
          if {$xdbu >= [$box xMin] && $xdbu <= [$box xMax] && $ydbu >= [$box yMin] && $ydbu <= [$box yMax]} {
            set size [$block dbuToMicrons [expr {min([$box getDX], [$box getDY])}]]
          }
        }
      }
      if {$size == 0} {
        error "feed point $layer $x $y of $net lies on no strap"
      }
      puts $stream "$x, $y, $size, [dict get $supply $net]"
    }
    close $stream
    dict set feeds $net [list -vsrc $file]
  }
} else {
  set top_layer $::supply_top_layer($level)
  foreach net [dict keys $supply] {
    set kept 0
    foreach port [[$block findNet $net] getBTerms] {
      set shapes {}
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] eq $top_layer} {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $pin
      }
      set pin [odb::dbBPin_create $port]
      foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
        incr kept
      }
      $pin setPlacementStatus FIRM
    }
    if {$kept == 0} {
      error "$net has no pin on $top_layer"
    }
    dict set feeds $net {}
  }
}

# Drop on each net: the worst instance pin, and the worst partition pin
set failures 0
set report [open $::env(REPORT) w]
proc figure {name value {limit ""}} {
  if {$limit eq ""} {
    set line [format "info %-36s %10.3f" $name $value]
  } elseif {$value <= $limit} {
    set line [format "pass %-36s %10.3f  at most %s" $name $value $limit]
  } else {
    set line [format "FAIL %-36s %10.3f  at most %s" $name $value $limit]
    incr ::failures
  }
  puts $line
  puts $::report $line
}
figure power_mw [expr {$total_w * 1e3}]

foreach net [dict keys $supply] {
  set volts [dict get $supply $net]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv {*}[dict get $feeds $net]

  set worst 0.0
  set worst_partition 0.0
  set stream [open $out/$net.voltage.csv]
  gets $stream
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    set worst [expr {max($worst, $drop)}]
    if {[lindex $fields 0] in $partitions} {
      set worst_partition [expr {max($worst_partition, $drop)}]
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "no voltages for $net"
  }

  set scale [expr {100.0 / [dict get $supply VDD]}]
  if {[llength $partitions] > 0} {
    figure ir_${net}_at_partition_pins_pct [expr {$worst_partition * $scale}] $limit(ir_drop_pct)
  }
  figure ir_${net}_worst_pct [expr {$worst * $scale}] $limit(ir_drop_pct)
}

set summary "measure $level: IR drop, $failures over the limit"
puts $summary
puts $report $summary
close $report
if {$failures > 0} {
  exit 1
}
