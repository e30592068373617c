# Hold at the partition's inputs at FF, in flat timing (VIEW flat) or in the
# partition alone against its own budgets (VIEW partition). Each row gives an
# input port of tile_column, the copy, the worst hold slack at the loads of
# the port's net inside the partition, and the delay of the top's hold cells
# on that worst path. A port with no timed load is written as such, and an
# input that the table leaves out fails the session.

set view $::env(VIEW)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set table_file [file join $out_dir input_hold_$view.tsv]
set ::input_faults {}

proc input_fault {text} {
  puts "FAIL $text"
  lappend ::input_faults $text
}

proc input_finish {} {
  set verdict [expr {[llength $::input_faults] ? "FAIL" : "pass"}]
  set channel [open [file join $::out_dir verdict_$::view.txt] w]
  puts $channel "$verdict input hold $::view[expr {[llength $::input_faults] ? ": [join $::input_faults {; }]" : ""}]"
  close $channel
  exit [expr {[llength $::input_faults] ? 1 : 0}]
}

# Design
if {$view eq "flat"} {
  set ::env(MODE) func
  set ::env(CORNER) ff
  source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
  if {[llength $::faults]} {
    input_fault "flat design: [join $::faults {; }]"
    input_finish
  }
  set copies $block_paths
} else {
  source $::env(TECH_TCL)
  set_thread_count $::env(THREADS)
  foreach lib $::libs_ff {
    read_liberty $lib
  }
  read_db $::env(DATABASE)
  set ::sdc_mode func
  set ::clock_tree_built 1
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow checks.tcl]
  read_checked_sdc $::env(SDC)
  read_spef $::env(SPEF)
  set copies {{}}
}

# Input ports of the partition and the loads of their nets, by leaf name
set block [ord::get_db_block]
set partition_block $block
if {$view eq "flat"} {
  set partition_block ""
}
set inputs {}
foreach port [get_ports -quiet *] {
  if {$view ne "flat" && [get_property $port direction] eq "input" && [get_name $port] ni {clk scan_en}} {
    lappend inputs [get_name $port]
  }
}
if {$view eq "flat"} {
  foreach pin [get_pins -quiet [lindex $copies 0]/*] {
    set name [string range [get_full_name $pin] [string length [lindex $copies 0]/] end]
    if {[get_property $pin direction] eq "input" && $name ni {clk scan_en}} {
      lappend inputs $name
    }
  }
}
if {[llength $inputs] == 0} {
  input_fault "no input ports found"
  input_finish
}

proc leaf_loads {copy port} {
  if {$copy eq ""} {
    set net [get_nets -quiet -of_objects [get_ports $port]]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $copy/$port]]
    set inner [get_nets -quiet $copy/$port]
    if {[llength $inner]} {
      set net $inner
    }
  }
  if {![llength $net]} {
    return {}
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}

set table [open $table_file w]
puts $table "port\tcopy\tslack_ps\thold_cells_ps\tendpoint"
set timed 0
foreach copy $copies {
  foreach port $inputs {
    set loads [leaf_loads $copy $port]
    if {$copy ne ""} {
      set loads [lmap pin $loads {expr {[string match $copy/* [get_full_name $pin]] ? $pin : [continue]}}]
    }
    if {![llength $loads]} {
      puts $table "$port\t$copy\tunloaded\t0\t-"
      continue
    }
    set paths [find_timing_paths -path_delay min -through $loads -group_path_count 1]
    if {![llength $paths]} {
      puts $table "$port\t$copy\tuntimed\t0\t-"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]

    # Delay of the top's hold cells on the path: each cell's output arrival
    # less its input's
    set hold_delay 0.0
    set previous {"" 0}
    foreach point [get_property $path points] {
      # Points at hierarchical boundaries carry no pin
      if {[catch {get_full_name [get_property $point pin]} name]} {
        continue
      }
      set arrival [get_property $point arrival]
      if {[regexp {^(hold[0-9]+)/} $name -> cell] && [string match $cell/* [lindex $previous 0]]} {
        set hold_delay [expr {$hold_delay + $arrival - [lindex $previous 1]}]
      }
      set previous [list $name $arrival]
    }
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%s" $port $copy $slack $hold_delay $endpoint]
    incr timed
  }
}
close $table
puts "input hold: $timed of [expr {[llength $inputs] * [llength $copies]}] inputs timed, table $table_file"
if {$timed == 0} {
  input_fault "no input path was timed"
}
input_finish
