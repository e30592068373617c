# Cells of a level by class after each stage of the layout

set level $::env(LEVEL)
set stage_names {synthesis grid place cts grt route eco final}
set report [open $::env(REPORT) w]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  puts $::report "FAIL $message"
  incr ::failures
}

proc finish {} {
  close $::report
  if {$::failures > 0} {
    error "$::failures faults in the cell classes of $::level"
  }
}

# Stages come in order, as name and database pairs
set stages $::env(STAGES)
if {[dict keys $stages] ne $stage_names} {
  fail "stages are [dict keys $stages], expected $stage_names"
  finish
}

# Rows of the table. A cell keeps the class of the stage that added it.
set classes {
  flops        "synthesized flops"
  clock_gates  "synthesized clock gates"
  logic        "synthesized other logic"
  macros       "SRAM and partition macros"
  ties         "tie cells"
  ports        "port buffers"
  repair       "repair buffers"
  rebuilt      "rebuilt logic"
  clock_tree   "clock tree"
  hold         "hold cells"
  eco_hold     "route ECO, hold cells"
  eco_other    "route ECO, other cells"
  taps         "taps"
  decaps       "decaps"
  fillers      "fillers"
}
set apart {taps decaps fillers}
set standard_classes [lmap class [dict keys $classes] {
  expr {$class in [concat macros $apart] ? [continue] : $class}
}]

# Hold cells by path
set hold_paths {
  input      "from input ports"
  output     "to output ports"
  from_macro "from partition and SRAM outputs"
  to_macro   "to partition and SRAM inputs"
  scan       "scan shift paths"
  other      "other register paths"
}

# Registers and clock gates of the synthesized netlist, by master name.
# scripts/power_classes.py reads this block and the next one, so both must
# stay plain lists of class and regular expressions.
set master_names {
  clock_gates {^ICG}
  flops       {^(DFF|SDF|DHL|DLL)}
}

# Names that the repairs, the tree and the port buffering give new cells
set added_names {
  ports      {^(input|output)[0-9]+$ ^scan_en_buffer[0-9]*$}
  repair     {^(rebuffer|split|load_slew|max_length|max_cap|clkgate_enable)[0-9]+$}
  rebuilt    {^(remap|clone)[0-9]+$}
  clock_tree {^clkbuf_ ^clkload[0-9]+$ ^trunk_ ^top_delay_buffer_ ^top_eco_delay_}
  clock_gates {^clone_[0-9]+_}
  hold       {^hold[0-9]+$ ^hold_mend[0-9]*$}
}

# Buffers and inverters that a register's clock is traced through
set clock_buffers {^(BUF|HB|INV|CKINV)}

proc is_register {master_name} {
  return [expr {[regexp [dict get $::master_names flops] $master_name]
    || [regexp [dict get $::master_names clock_gates] $master_name]}]
}

# Source kinds (port, register, macro) whose logic reaches a net, through
# any number of gates. Ties add none.
proc net_sources {net} {
  if {[info exists ::sources($net)]} {
    return $::sources($net)
  }
  set ::sources($net) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend kinds port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend kinds macro
    } elseif {[is_register [$master getName]]} {
      lappend kinds register
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend kinds {*}[net_sources [$input getNet]]
        }
      }
    }
  }
  set ::sources($net) [lsort -unique $kinds]
  return $::sources($net)
}

# Pins that a hold cell's output reaches through further hold cells and
# output buffers, with "port" for an output port and "macro" for a macro's pin
proc hold_endpoints {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend pins port
    }
    foreach load [$net getITerms] {
      set name [[$load getInst] getName]
      if {![$load isInputSignal]} {
        continue
      } elseif {[regexp {^(hold|output)[0-9]+$} $name]} {
        lappend pins {*}[hold_endpoints [$load getInst]]
      } elseif {[[[$load getInst] getMaster] isBlock]} {
        lappend pins macro
      } else {
        lappend pins [[$load getMTerm] getName]
      }
    }
  }
  return $pins
}

# The path a hold cell sits on, taken in this order: from an input port, to an
# output port, from a macro's output, to a macro's input, scan shift when it
# only feeds scan inputs, or other
proc hold_path {inst} {
  set kinds {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend kinds {*}[net_sources [$input getNet]]
    }
  }
  set endpoints [lsort -unique [hold_endpoints $inst]]
  if {"port" in $kinds} {
    return input
  } elseif {"port" in $endpoints} {
    return output
  } elseif {"macro" in $kinds} {
    return from_macro
  } elseif {"macro" in $endpoints} {
    return to_macro
  }
  return [expr {$endpoints eq "SI" ? "scan" : "other"}]
}

proc cell_class {inst stage} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set type [$master getType]
  if {[$master isBlock]} {
    return macros
  } elseif {$type eq "CORE_WELLTAP"} {
    return taps
  } elseif {[string match DECAP* $master_name]} {
    return decaps
  } elseif {[string match FILLER* $master_name]} {
    return fillers
  } elseif {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return ties
  } elseif {$stage eq "synthesis"} {
    dict for {class pattern} $::master_names {
      if {[regexp $pattern $master_name]} {
        return $class
      }
    }
    return logic
  }
  set found ""
  dict for {class patterns} $::added_names {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set found $class
      }
    }
  }
  # Every cell new in the ECO stage belongs to the repair on extracted wires
  if {$found eq ""} {
    return ""
  } elseif {$stage eq "eco"} {
    return [expr {$found eq "hold" ? "eco_hold" : "eco_other"}]
  }
  return $found
}

proc micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Half-perimeter of a net over its pins, taking each cell at its centre
proc net_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [micron [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

# Lengths of the nets that port buffers drive inward or are driven over from inside
proc port_buffer_lengths {names} {
  set block [ord::get_db_block]
  set lengths {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && (([string match output* $name] && [$iterm isInputSignal])
          || (![string match output* $name] && [$iterm isOutputSignal]))} {
        lappend lengths [net_length $net]
      }
    }
  }
  return [lsort -real $lengths]
}

# Read each stage, and give every cell new to it a class
array set first_class {}
set previous {}
foreach {stage file} $stages {
  if {![file exists $file]} {
    fail "$stage: $file is missing"
    finish
  }
  if {$stage ne "synthesis"} {
    ord::clear
  }
  if {[catch {read_db $file} message]} {
    fail "$stage: $file could not be read ($message)"
    finish
  }
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    fail "$stage: $file holds [$block getName], not $level"
    finish
  }

  # Test cases change the design in memory here, never on disk
  if {[info exists ::env(EDIT)]} {
    source $::env(EDIT)
  }

  array unset sources
  foreach path [dict keys $hold_paths] {
    set hold_added($stage,$path) 0
  }
  set masters {}
  set unclassified {}
  set added($stage) 0
  set resized($stage) 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    dict set masters $name $master_name
    if {[dict exists $previous $name]} {
      if {[dict get $previous $name] ne $master_name} {
        incr resized($stage)
      }
      continue
    }
    incr added($stage)
    set class [cell_class $inst $stage]
    if {$class eq ""} {
      lappend unclassified "$name ($master_name)"
      continue
    }
    set first_class($name) $class
    if {$class in {hold eco_hold}} {
      incr hold_added($stage,[hold_path $inst])
    }
  }
  if {[llength $unclassified] > 0} {
    fail "$stage: [llength $unclassified] new cells of no class, such as [join [lrange $unclassified 0 4] {, }]"
  }

  foreach class [dict keys $classes] {
    set count($stage,$class) 0
  }
  dict for {name master_name} $masters {
    if {[info exists first_class($name)]} {
      incr count($stage,$first_class($name))
    }
  }
  set removed($stage) 0
  dict for {name master_name} $previous {
    if {![dict exists $masters $name]} {
      incr removed($stage)
    }
  }
  set cells($stage) [dict size $masters]
  puts "$stage: [dict size $masters] cells"
  set previous $masters
}

# Tables of the report: a label, then one value for each stage
proc row {label values} {
  puts $::report [format "%-40s[string repeat %10s [llength $values]]" $label {*}$values]
}

proc class_counts {classes} {
  lmap stage $::stage_names {
    tcl::mathop::+ 0 {*}[lmap class $classes {set ::count($stage,$class)}]
  }
}

puts $report "cells of $level by class after each stage"
row class $stage_names
foreach {class label} $classes {
  if {$class ni $apart} {
    row $label [class_counts $class]
  }
}
row "standard cells without taps and fill" [class_counts $standard_classes]
foreach class $apart {
  row [dict get $classes $class] [class_counts $class]
}
foreach {label name} {"all cells" cells "added by the stage" added "removed by the stage" removed
    "resized by the stage" resized} {
  row $label [lmap stage $stage_names {set ${name}($stage)}]
}

puts $report ""
puts $report "hold cells added by each stage, by the path they sit on"
foreach {path label} $hold_paths {
  row $label [lmap stage $stage_names {set hold_added($stage,$path)}]
}

# Every cell counted falls in one class
foreach stage $stage_names total [class_counts [dict keys $classes]] {
  if {$total != $cells($stage)} {
    fail "$stage: $total of $cells($stage) cells have a class"
  }
}

# Port buffers of the final stage by the length of wire they isolate from the port
set port_names [lmap name [array names first_class] {
  expr {$first_class($name) eq "ports" ? $name : [continue]}
}]
set lengths [port_buffer_lengths $port_names]
if {[llength $lengths] > 0} {
  set total [llength $lengths]
  set short [llength [lmap length $lengths {expr {$length < 10.0 ? $length : [continue]}}]]
  puts $report ""
  puts $report "port buffers at the final stage, by the net on their inner side"
  row nets $total
  row "nets under 10 um" $short
  foreach {label position} [list "median length (um)" [expr {$total / 2}] "90th percentile (um)" [expr {$total * 9 / 10}] \
      "longest (um)" [expr {$total - 1}]] {
    row $label [format %.1f [lindex $lengths $position]]
  }
}

# Cell area, clock gating and threshold voltage of the final stage
proc cell_area {master} {
  return [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
}

proc percent {part whole} {
  return [format %.1f [expr {100.0 * $part / $whole}]]
}

# Where a register's clock comes from: a clock gate, a clock port, or some
# other cell, traced back through clock buffers and inverters. An empty
# answer means the trace found no driver.
proc clock_source {register} {
  set net NULL
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp [dict get $::master_names clock_gates] $master_name]} {
      return gate
    } elseif {![regexp $::clock_buffers $master_name]} {
      return other
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

foreach class [dict keys $classes] {
  set class_area($class) 0.0
}
foreach threshold {SL L R} {
  set threshold_cells($threshold) 0
  set threshold_area($threshold) 0.0
}
foreach source {gate port other} {
  set clocked($source) 0
}
set standard_area 0.0
set standard_cells 0
set unsized {}
set no_threshold {}
set untraced {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![info exists first_class($name)]} {
    continue
  }
  set class $first_class($name)
  set master [$inst getMaster]
  set area [cell_area $master]
  if {$area <= 0.0} {
    lappend unsized "$name ([$master getName])"
    continue
  }
  set class_area($class) [expr {$class_area($class) + $area}]
  if {$class ni $standard_classes} {
    continue
  }
  incr standard_cells
  set standard_area [expr {$standard_area + $area}]
  if {[regexp {_(SL|L|R)$} [$master getName] -> threshold]} {
    incr threshold_cells($threshold)
    set threshold_area($threshold) [expr {$threshold_area($threshold) + $area}]
  } else {
    lappend no_threshold "$name ([$master getName])"
  }
  if {$class eq "flops"} {
    set source [clock_source $inst]
    if {$source eq ""} {
      lappend untraced $name
    } else {
      incr clocked($source)
    }
  }
}
set registers [expr {$clocked(gate) + $clocked(port) + $clocked(other)}]

if {[llength $unsized] > 0} {
  fail "final: [llength $unsized] cells of no area, such as [join [lrange $unsized 0 4] {, }]"
} elseif {$standard_cells == 0} {
  fail "final: no standard cells, so no area shares"
} else {
  puts $report ""
  puts $report "cell area at the final stage by class"
  row class {cells um2 percent}
  foreach {class label} $classes {
    if {$class in $standard_classes} {
      row $label [list $count(final,$class) [format %.1f $class_area($class)] [percent $class_area($class) $standard_area]]
    }
  }
  row "standard cells without taps and fill" [list $standard_cells [format %.1f $standard_area] 100.0]
  foreach class [concat macros $apart] {
    row [dict get $classes $class] [list $count(final,$class) [format %.1f $class_area($class)]]
  }
}

if {[llength $untraced] > 0} {
  fail "final: the clock of [llength $untraced] registers was not traced to a driver, such as [join [lrange $untraced 0 4] {, }]"
} elseif {$registers == 0} {
  fail "final: no registers, so no share behind clock gates"
} else {
  puts $report ""
  puts $report "registers at the final stage by the source of their clock"
  row source {cells percent}
  foreach {source label} {gate "behind a clock gate" port "from a clock port, ungated" other "from other cells"} {
    row $label [list $clocked($source) [percent $clocked($source) $registers]]
  }
  row registers [list $registers 100.0]
}

if {[llength $no_threshold] > 0} {
  fail "final: [llength $no_threshold] standard cells of no threshold voltage, such as [join [lrange $no_threshold 0 4] {, }]"
} elseif {$standard_cells > 0} {
  puts $report ""
  puts $report "standard cells at the final stage by threshold voltage"
  row threshold {cells percent um2 percent}
  foreach {threshold label} {SL "SLVT (_SL)" L "LVT (_L)" R "RVT (_R)"} {
    row $label [list $threshold_cells($threshold) [percent $threshold_cells($threshold) $standard_cells] \
      [format %.1f $threshold_area($threshold)] [percent $threshold_area($threshold) $standard_area]]
  }
}

finish
puts "cell classes of $level: [llength $stage_names] stages, every cell classified"
