# Stage 6: fill, the final database, DEF, netlist and parasitics (FINISH_STEP
# final), or one corner's timing view of the finished layout, in a session of
# its own (FINISH_STEP view with VIEW ss, tt or ff)

set step $::env(FINISH_STEP)

# A view loads one corner alone, so that its clock-to-output is that corner's.
# It is written without the input drivers, which would count into every arc.
if {$step eq "view"} {
  set level $::env(LEVEL)
  set build $::env(BUILD_DIR)
  set view $::env(VIEW)
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)
  file mkdir $build/abstract
  foreach lib [set ::libs_$view] {
    read_liberty $lib
  }
  read_db $build/6_final.odb
  set ::sdc_mode merged
  set ::port_drivers 0
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  read_spef $build/final.spef
  write_timing_model -library_name ${level}_$view -cell_name $level $build/abstract/${level}_$view.lib
  exit
}

# Parts of supply wires and vias outside the die, by layer, in database units
proc outside_supply_shapes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set parts {}
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach cut [$via getBoxes] {
            lappend parts [[$cut getTechLayer] getName] \
              [list [expr {[$cut xMin] + $x}] [expr {[$cut yMin] + $y}] [expr {[$cut xMax] + $x}] [expr {[$cut yMax] + $y}]]
          }
        } else {
          lappend parts [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach {layer rect} $parts {
          lassign $rect x1 y1 x2 y2
          if {$y1 < $bottom} {
            dict lappend shapes $layer [list $x1 $y1 $x2 [expr {min($y2, $bottom)}]]
          }
          if {$y2 > $top} {
            dict lappend shapes $layer [list $x1 [expr {max($y1, $top)}] $x2 $y2]
          }
          if {$x1 < $left} {
            dict lappend shapes $layer [list $x1 $y1 [expr {min($x2, $left)}] $y2]
          }
          if {$x2 > $right} {
            dict lappend shapes $layer [list [expr {max($x1, $right)}] $y1 $x2 $y2]
          }
        }
      }
    }
  }
  return $shapes
}

# The grid's vias on the rails along the die's edge reach up to 23 nm past it,
# and the abstract blankets each layer over the bounding box of everything,
# which then covers the pins on that edge. We cut the blankets back to the die
# and give the supply shapes outside it obstructions of their own.
proc trim_abstract {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set microns [expr {double([$block getDbUnitsPerMicron])}]
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $microns}}]
  lassign $box left bottom right top

  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set trimmed {}
  set in_obstructions 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      dict for {layer rects} [outside_supply_shapes] {
        lappend trimmed "    LAYER $layer ;"
        foreach rect $rects {
          lappend trimmed "     RECT [join [lmap value $rect {format %.3f [expr {$value / $microns}]}]] ;"
        }
      }
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      set line "$head[format {%g %g %g %g} [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] [expr {min($x2, $right)}] [expr {min($y2, $top)}]]$tail"
    }
    lappend trimmed $line
  }
  set stream [open $file w]
  puts -nonewline $stream [join $trimmed \n]
  close $stream
}

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir modes.tcl]
source [file join $flow_dir report.tcl]
set start [clock seconds]

# Fill every gap in the rows, each with fillers of its neighbours' flavour,
# then hold the wires to the rules again
set fillers {}
foreach cell $::fill_cells {
  foreach flavour {R L SL} {
    lappend fillers [regsub {_R$} $cell _$flavour]
  }
}
filler_placement $fillers
global_connect
check_placement
check_supplies {VDD VSS}
set markers $build/reports/final_drc.rpt
drt::check_drc -output_file $markers
set stream [open $markers]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set opens [count_wiring_faults]
puts "finish: $violations rule violations, $opens wiring faults"
if {$violations > 0 || $opens > 0} {
  error "the routed layout has $violations rule violations and $opens wiring faults, see $markers"
}

# The database and DEF go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/final.def
write_verilog $build/final.v
write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
trim_abstract $build/abstract/$level.lef

extract_parasitics -ext_model_file $::rcx_rules
write_spef $build/final.spef
read_modes $build/final.spef
report_stage final [expr {[clock seconds] - $start}]
report_modes final

# The cells and area above include the fillers
set fill_count 0
set fill_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $fillers} {
    incr fill_count
    set fill_area [expr {$fill_area + [$master getWidth] * [$master getHeight]}]
  }
}
set stream [open $build/reports/final.txt a]
foreach {name value} [list fill_cells $fill_count fill_area_um2 [format %.0f [expr {$fill_area / double([$block getDbUnitsPerMicron]) ** 2}]]] {
  puts "final: $name $value"
  puts $stream "$name $value"
}
close $stream
