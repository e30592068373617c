# line_store with its partitions, one mode and one corner, for the timer

set mode $::env(MODE)
set corner $::env(CORNER)
set view $::env(VIEW)
set out_dir $::env(OUT_DIR)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set block_netlist $::env(BLOCK_NETLIST)
set block_spef $::env(BLOCK_SPEF)
set block_lib $::env(BLOCK_LIB)
set block_paths $::env(BLOCK_PATHS)
set sdc $::env(SDC)
set unannotated_limit $::env(UNANNOTATED_LIMIT)
set_thread_count $::env(THREADS)
file mkdir $out_dir

# Verdicts
set ::faults {}
proc fault {text} {
  puts "FAIL $text"
  lappend ::faults $text
}

proc finish {name} {
  set verdict [expr {[llength $::faults] ? "FAIL" : "pass"}]
  set text "$verdict $name $::view $::mode $::corner"
  if {[llength $::faults]} {
    append text ": [join $::faults {; }]"
  }
  set channel [open [file join $::out_dir verdict.txt] w]
  puts $channel $text
  close $channel
  puts $text
  exit [expr {[llength $::faults] ? 1 : 0}]
}

# A bad case from the tests may change the inputs here
if {[info exists ::env(TIMING_CASE)] && $::env(TIMING_CASE) ne ""} {
  source $::env(TIMING_CASE)
}

# Inputs
source $::env(TECH_TCL)
set libs [dict get [dict create ss $::libs_ss ff $::libs_ff] $corner]
if {$view eq "flat"} {
  set netlists [list $block_netlist $top_netlist]
  set spefs [list $top_spef $block_spef]
} else {
  set netlists [list $top_netlist]
  set spefs [list $top_spef]
  lappend libs $block_lib
}
foreach file [concat $::tech_lefs $::macro_lefs $libs $netlists $spefs $sdc] {
  if {![file readable $file]} {
    fault "missing file $file"
  }
}
if {[llength $::faults]} {
  finish load
}

# Design
foreach lef [concat $::tech_lefs $::macro_lefs] {
  read_lef $lef
}
if {$view eq "abstract"} {
  read_lef $::env(BLOCK_LEF)
}
foreach lib $libs {
  read_liberty $lib
}
foreach netlist $netlists {
  read_verilog $netlist
}
if {[catch {link_design -hier line_store} message]} {
  fault "line_store does not link: $message"
  finish load
}

# Every copy of the partition is in gates, or is the abstract's cell
foreach path $block_paths {
  set copy [get_cells -quiet $path]
  if {![llength $copy]} {
    fault "no instance $path"
    continue
  }
  set hierarchical [get_property $copy is_hierarchical]
  if {$view eq "flat" && (!$hierarchical || ![llength [get_cells -quiet $path/*]])} {
    fault "$path is not linked to the partition's netlist"
  }
  if {$view eq "abstract" && [get_property $copy ref_name] ne "tile_column"} {
    fault "$path is not the partition's abstract"
  }
}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0"] {
  if {[get_property $cell liberty_cell] eq ""} {
    set master [get_property $cell ref_name]
    if {![string match *FILLER* $master] && ![string match DECAP* $master] && ![string match TAPCELL* $master]} {
      fault "[get_full_name $cell] ($master) has no timing model"
      break
    }
  }
}
if {[llength $::faults]} {
  finish load
}

# Parasitics and constraints
#
# A load that the SDC sets after the parasitics can be timed wrongly until
# they are read again. The files are read before the SDC, for the clock
# arrival that places the port budgets, and once more after it.
proc read_parasitics {} {
  read_spef $::top_spef
  if {$::view eq "flat"} {
    foreach path $::block_paths {
      read_spef -path $path $::block_spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow checks.tcl]
if {[catch {read_checked_sdc $sdc} message]} {
  fault "constraints: $message"
  finish load
}
read_parasitics
if {[llength [info procs after_constraints]]} {
  after_constraints
}

# Nets with loads and no parasitics. The SRAMs' unused read outputs drive no
# net, so they are counted apart and never fail.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
set open_outputs 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend unannotated $name
  } elseif {[llength $pin]} {
    incr open_outputs
  } else {
    lappend unannotated $name
  }
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fault "annotation report not understood"
  set partial 0
}
set annotation "[llength $unannotated] loaded drivers without parasitics, $partial in part, $open_outputs open outputs"
puts "annotation: $annotation"
if {[llength $unannotated] + $partial > $unannotated_limit} {
  fault "[expr {[llength $unannotated] + $partial}] drivers without full parasitics (limit $unannotated_limit), first [lindex $unannotated 0]"
}

# Level of a pin or port: u_columnN, top or port
proc level_of {object} {
  set name [get_full_name $object]
  foreach path $::block_paths {
    if {[string match $path/* $name] || $name eq $path} {
      return $path
    }
  }
  if {[get_property $object is_port]} {
    return port
  }
  return top
}
