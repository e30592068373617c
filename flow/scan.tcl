# Scan insertion by database edits: flops are swapped for their scan twins after the
# floorplan and stitched into chains by location after a first global placement.

proc scan_master_of {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

# The new cell keeps the name and the connections, so the register names still match the RTL.
proc scan_swap {enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set scan_name [scan_master_of [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      if {[is_flop $inst] && ![is_scan_flop $inst]} {
        lappend left [$inst getName]
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  if {[llength $left] > 0} {
    puts "scan: [llength $left] flops have no scan twin, such as [lindex $left 0]"
  }
  return $swapped
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [lmap term [$inst getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

proc flop_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Sources of a pin's fan-in cone: flops and ports, through at most a few
# gates. Buffers and inverters count as no gate, because repair strings them
# along the long wires of a crossing.
proc cone_sources {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [list port [$bterm getName]]
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      lappend sources [list flop $inst]
    } elseif {![[$inst getMaster] isBlock]} {
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend inputs $input
        }
      }
      set next [expr {[llength $inputs] == 1 ? $depth : $depth - 1}]
      if {$next >= 0} {
        foreach input $inputs {
          lappend sources {*}[cone_sources $input $next]
        }
      }
    }
  }
  return $sources
}

# A flop that samples another domain or an asynchronous input must not end a chain.
# A two-flop synchronizer keeps its second stage right behind the first.
proc crossing_flops {domains async_inputs} {
  set capture {}
  set next_stage {}
  dict for {inst domain} $domains {
    foreach source [cone_sources [$inst findITerm D] 3] {
      lassign $source kind object
      if {($kind eq "port" && $object in $async_inputs)
          || ($kind eq "flop" && [dict exists $domains $object]
              && [dict get $domains $object] ne $domain)} {
        dict set capture $inst 1
      }
    }
  }
  foreach inst [dict keys $capture] {
    set net [[flop_output $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set follower [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $domains $follower]
          && [dict get $domains $follower] eq [dict get $domains $inst]} {
        dict set next_stage $inst $follower
      }
    }
  }
  return [list $capture $next_stage]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split flops into groups of equal count: columns by x, then rows by y in each column.
proc split_by_location {flops count width height} {
  set rows [expr {max(1, round(sqrt(double($count) * $height / $width)))}]
  while {$count % $rows != 0} {
    incr rows -1
  }
  set columns [expr {$count / $rows}]
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set groups {}
  set total [llength $by_x]
  for {set c 0} {$c < $columns} {incr c} {
    set first [expr {$c * $total / $columns}]
    set last [expr {($c + 1) * $total / $columns - 1}]
    set column [lsort -integer -index 2 [lrange $by_x $first $last]]
    set size [llength $column]
    for {set r 0} {$r < $rows} {incr r} {
      lappend groups [lrange $column [expr {$r * $size / $rows}] [expr {($r + 1) * $size / $rows - 1}]]
    }
  }
  return $groups
}

# Serpentine order within a group: bands of a few rows, alternating direction
proc order_group {group band} {
  set ordered {}
  set bands {}
  foreach item $group {
    dict lappend bands [expr {[lindex $item 2] / $band}] $item
  }
  set forward 1
  foreach key [lsort -integer [dict keys $bands]] {
    set items [lsort -integer -index 1 [dict get $bands $key]]
    if {!$forward} {
      set items [lreverse $items]
    }
    lappend ordered {*}[lmap item $items {lindex $item 0}]
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output port from the last flop, and drop the tie logic that drove it
proc connect_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap term [$old getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] > 0} {
      break
    }
    set drivers [lmap term [$old getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    odb::dbNet_destroy $old
    set old NULL
    foreach driver $drivers {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[llength [lmap t [$inst getITerms] {expr {[$t isOutputSignal] ? $t : [continue]}}]] != 1} {
        continue
      }
      set inputs [lmap t [$inst getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]
      if {[llength $inputs] <= 1} {
        set old [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
      }
    }
  }
}

# chains: clock port and first and last chain index, for each domain
proc scan_stitch {chains async_inputs chain_limit} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict set domains $inst [clock_root [$inst findITerm CLK]]
    }
  }
  lassign [crossing_flops $domains $async_inputs] capture next_stage
  puts "scan: [dict size $capture] flops sample another domain or an asynchronous input"

  set stitched 0
  foreach {clock range} $chains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set flops [lmap {inst domain} $domains {expr {$domain eq $clock ? $inst : [continue]}}]
    if {[llength $flops] > $count * $chain_limit} {
      error "[llength $flops] flops on $clock do not fit $count chains of $chain_limit"
    }
    set groups [split_by_location $flops $count [$die dx] [$die dy]]

    # Chains take the scan inputs in the order of the pins along the edge
    set ports {}
    for {set k $first} {$k <= $last} {incr k} {
      set pin [lindex [[$block findBTerm "scan_in\[$k\]"] getBPins] 0]
      set box [$pin getBBox]
      lappend ports [list $k [$box xMin] [$box yMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    set centers {}
    foreach group $groups {
      set xs [lmap item $group {lindex $item 1}]
      lappend centers [expr {[tcl::mathop::+ 0 {*}$xs] / max(1, [llength $xs])}]
    }
    set group_order [lsort -integer -indices $centers]

    foreach port $ports index $group_order {
      set k [lindex $port 0]
      set chain [order_group [lindex $groups $index] $band]

      # Second stages follow their first stage, and no chain ends on a capture flop
      foreach inst $chain {
        if {[dict exists $next_stage $inst]} {
          set follower [dict get $next_stage $inst]
          set position [lsearch -exact $chain $follower]
          if {$position >= 0} {
            set chain [lreplace $chain $position $position]
            set at [lsearch -exact $chain $inst]
            set chain [linsert $chain [expr {$at + 1}] $follower]
          }
        }
      }
      while {[llength $chain] > 1 && [dict exists $capture [lindex $chain end]]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      }

      set net [port_net $block "scan_in\[$k\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [flop_output $inst]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$block makeNewNetName]]
          $output connect $net
        }
      }
      connect_scan_out $block "scan_out\[$k\]" $net
      incr stitched [llength $chain]
    }
    puts "scan: [llength $flops] flops on $clock in chains $first to $last"
  }
  if {$stitched != [dict size $domains]} {
    error "[expr {[dict size $domains] - $stitched}] scan flops are on no chain"
  }
}
