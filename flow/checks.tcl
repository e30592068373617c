# Checks that stop a stage

# An SDC line whose object query matches nothing must not be dropped in silence.
proc read_checked_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched_queries {}
  foreach query $queries {
    rename $query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set result [::checked_QUERY {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checked_$query ::$query
  }
  if {$status} {
    error "reading $file failed: $message"
  }
  foreach query $::unmatched_queries {
    puts "FAIL constraint matches nothing: $query"
  }
  if {[llength $::unmatched_queries] > 0} {
    error "[llength $::unmatched_queries] constraints in $file match nothing"
  }
}

proc check_constrained {} {
  if {![check_setup -unconstrained_endpoints]} {
    check_setup -verbose -unconstrained_endpoints
    error "unconstrained timing endpoints"
  }
}

# Placed, inside the core, on the manufacturing grid, in an allowed orientation and clear of other macros
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [expr {round([$tech getManufacturingGrid])}]
  set core [$block getCoreArea]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      puts "FAIL macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$inst getOrient] ni $orientations} {
      puts "FAIL macro $name is in [$inst getOrient]"
      incr faults
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        puts "FAIL macro $name overlaps [$other getName]"
        incr faults
      }
    }
    lappend macros $inst
  }
  if {$faults > 0} {
    error "$faults macro faults"
  }
  return [llength $macros]
}

# Every supply pin on a net of its kind, and each supply net one connected grid
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$faults < 20} {
          puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins unconnected"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}
