# Utilization, SLVT share and channels of a finished level, held to the specification's limits

source $::env(TECH_TCL)
source $::env(LIMITS)
set level $::env(LEVEL)

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Test cases change the design in memory here, never on disk
if {[info exists ::env(EDIT)]} {
  source $::env(EDIT)
}

set report [open $::env(REPORT) w]
set failures 0
set figures 0

proc figure {name value {limit ""}} {
  incr ::figures
  if {$limit eq ""} {
    set line [format "info %-36s %10.2f" $name $value]
  } elseif {$value <= $limit} {
    set line [format "pass %-36s %10.2f  at most %s" $name $value $limit]
  } else {
    set line [format "FAIL %-36s %10.2f  at most %s" $name $value $limit]
    incr ::failures
  }
  puts $line
  puts $::report $line
}

proc micron {value} {
  return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc box_area {box} {
  return [expr {[micron [$box dx]] * [micron [$box dy]]}]
}

# Settings of a level, read apart from this session
proc level_setting {level name} {
  set settings [interp create]
  $settings eval [list source [file join flow $level settings.tcl]]
  set value [$settings eval [list set $name]]
  interp delete $settings
  return $value
}

# Areas by kind. Fill and decap cells are left out, tie cells count as logic.
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set slvt_area 0.0
set partitions {}
set obstacles {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend obstacles [$inst getBBox]
    if {[$master getName] ni $::macros} {
      lappend partitions $inst
    }
  } elseif {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
    continue
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
}
if {$logic_cells == 0} {
  error "$level has no logic cells"
}
set core [$block getCoreArea]
set core_area [box_area $core]
set row_area 0.0
foreach row [$block getRows] {
  set row_area [expr {$row_area + [box_area [$row getBBox]]}]
}

figure logic_cells $logic_cells
figure logic_area_um2 $logic_area
figure tap_area_um2 $tap_area
figure macro_area_um2 $macro_area
figure core_area_um2 $core_area
figure row_area_um2 $row_area

# Utilization of a partition: cells, taps and macros over the core, as the
# plan counts it, and cells and taps over the rows, which the flow cuts
# around every macro and its halo.
if {[llength $partitions] == 0} {
  set cell_area [expr {$logic_area + $tap_area}]
  figure utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $limit(utilization_pct)
  figure row_density_pct [expr {100.0 * $cell_area / $row_area}] $limit(row_density_pct)
}

# SLVT share of the level's own logic
figure slvt_cells_pct [expr {100.0 * $slvt_cells / $logic_cells}] $limit(slvt_cells_pct)
figure slvt_area_pct [expr {100.0 * $slvt_area / $logic_area}]

# Channels: from each side of a partition to the nearest macro, partition,
# west region or die edge that faces it
if {[llength $partitions] > 0} {
  set die [$block getDieArea]
  set west_edge [expr {[$die xMin] + [$block micronsToDbu [level_setting $level west_region_width]]}]
  foreach inst $partitions {
    set box [$inst getBBox]
    set gap(west) [expr {[$box xMin] - $west_edge}]
    set gap(east) [expr {[$die xMax] - [$box xMax]}]
    set gap(south) [expr {[$box yMin] - [$die yMin]}]
    set gap(north) [expr {[$die yMax] - [$box yMax]}]
    foreach other $obstacles {
      if {[$other xMin] == [$box xMin] && [$other yMin] == [$box yMin]} {
        continue
      }
      set beside [expr {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}]
      set above [expr {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]}]
      if {$beside && [$other xMin] >= [$box xMax]} {
        set gap(east) [expr {min($gap(east), [$other xMin] - [$box xMax])}]
      }
      if {$beside && [$other xMax] <= [$box xMin]} {
        set gap(west) [expr {min($gap(west), [$box xMin] - [$other xMax])}]
      }
      if {$above && [$other yMin] >= [$box yMax]} {
        set gap(north) [expr {min($gap(north), [$other yMin] - [$box yMax])}]
      }
      if {$above && [$other yMax] <= [$box yMin]} {
        set gap(south) [expr {min($gap(south), [$box yMin] - [$other yMax])}]
      }
    }
    foreach side {west east south north} {
      if {$gap($side) < 0} {
        error "[$inst getName] overlaps its $side neighbour"
      }
      figure channel_[$inst getName]_${side}_um [micron $gap($side)] $limit(channel_um)
    }
  }
}

# Outline at the utilization limit, with the core height kept. The top adds
# its west region, four partitions and three edge slots, with a channel on
# each side of every slot and west of the first partition.
if {[llength $partitions] == 0} {
  set core_height [micron [$core dy]]
  set width [expr {($cell_area + $macro_area) / ($limit(utilization_pct) / 100.0) / $core_height}]
  figure outline_core_height_um $core_height
  figure outline_core_width_um $width
  set west [level_setting line_store west_region_width]
  set slot [level_setting line_store slot_width]
  set count [llength [level_setting line_store partitions]]
  set slots [llength [level_setting line_store edge_stores]]
  foreach name {plan limit} channel [list [level_setting line_store channel] $limit(channel_um)] {
    set top [expr {$west + $channel + $count * ceil($width) + $slots * (2 * $channel + $slot)}]
    figure outline_top_width_${name}_channel_um $top
  }
}

set summary "measure $level: $figures figures, $failures over the limit"
puts $summary
puts $report $summary
close $report
if {$failures > 0} {
  exit 1
}
