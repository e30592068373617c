# Setup and hold of line_store across the partition boundary, one mode and corner

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set window 150.0
set report [open [file join $out_dir summary.txt] w]
set paths_file [file join $out_dir paths.rpt]
set figures [open [file join $out_dir figures.txt] w]
close [open $paths_file w]

proc say {text} {
  puts $text
  puts $::report $text
}

proc figure {name value} {
  puts $::figures "$name $value"
}

figure window $window
say "line_store $view timing, mode $mode, corner $corner"
say "netlists: [join $netlists {, }]"
say "parasitics: $top_spef[expr {$view eq "flat" ? ", $block_spef at $block_paths" : ""}]"
say "constraints: $sdc"
say "annotation: $annotation"
say ""

# Class of a path: inside one partition copy, across the partition boundary,
# or at the top
proc path_class {start end} {
  set from [level_of $start]
  set to [level_of $end]
  if {$from eq $to && $from ni {top port}} {
    return "$from internal"
  }
  if {$from ni {top port} || $to ni {top port}} {
    return boundary
  }
  return top
}

foreach side {max min} check {setup hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {![regexp "worst slack $side (\\S+)" $text -> worst]} {
    fault "worst $check slack not understood: $text"
    continue
  }
  with_output_to_variable text { report_tns -$side -digits 3 }
  if {![regexp "tns $side (\\S+)" $text -> tns]} {
    fault "$check TNS not understood: $text"
    continue
  }
  if {![string is double -strict $worst] || [string match -nocase *inf* $worst]} {
    fault "no constrained $check path"
    continue
  }
  figure ${check}_wns $worst
  figure ${check}_tns $tns

  # Each endpoint's worst path within the window, by class
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
  set worst_end [dict create]
  set count [dict create]
  set total [dict create]
  set listed {}
  set endpoints [open [file join $out_dir endpoints_$check.txt] w]
  foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set slack [get_property $end slack]
    set class [path_class $start $finish]
    dict incr count $class
    puts $endpoints "$slack [get_full_name $finish]"
    if {![dict exists $total $class]} {
      dict set total $class 0.0
    }
    if {$slack < 0} {
      dict set total $class [expr {[dict get $total $class] + $slack}]
    }
    if {![dict exists $worst_end $class]} {
      dict set worst_end $class $end
    }
    if {[llength $listed] < 20} {
      lappend listed [format "%8.1f  %-18s %s -> %s" $slack $class [get_full_name $start] [get_full_name $finish]]
    }
  }
  close $endpoints

  say "$check at $corner: WNS [format %.1f $worst] ps, TNS [format %.1f $tns] ps, [llength $ends] endpoints within $window ps"
  say [format "  %-18s %10s %10s %10s" class endpoints "WNS (ps)" "TNS (ps)"]
  set classes {boundary top}
  if {$view eq "flat"} {
    set classes [concat [lmap path $block_paths { string cat $path " internal" }] $classes]
  }
  foreach class $classes {
    if {[dict exists $worst_end $class]} {
      set slack [get_property [dict get $worst_end $class] slack]
      set tag [string map {" " _} $class]
      figure ${check}_wns_$tag $slack
      figure ${check}_tns_$tag [dict get $total $class]
      say [format "  %-18s %10d %10.1f %10.1f" $class [dict get $count $class] $slack [dict get $total $class]]
    } else {
      say [format "  %-18s %10d %10s %10s" $class 0 ">= $window" 0.0]
    }
  }
  say "  worst endpoints:"
  foreach line $listed {
    say "  $line"
  }
  say ""

  # The worst path of each class in full
  foreach class $classes {
    if {![dict exists $worst_end $class]} {
      continue
    }
    set end [dict get $worst_end $class]
    set channel [open $paths_file a]
    puts $channel "\n==== $check, $class\n"
    close $channel
    report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths_file
  }

  if {$worst < 0} {
    fault "$check slack [format %.1f $worst] ps at $corner"
  }
}

close $figures
close $report
finish timing
