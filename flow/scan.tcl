# Scan insertion by database edits: flops are swapped for their scan twins after the
# floorplan, stitched into chains by location after a first global placement, and
# ordered again along the clock tree's leaves once the tree is built.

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

# Chain order behind the clock tree

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Next stages of a chain net through repeaters: flops by their SI pin, and scan outputs
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [signal_pins $inst out] {
          if {[$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc chain_flops {block k} {
  set flops {}
  set seen {}
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  while {$net ne "NULL"} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind ne "flop" || [dict exists $seen $inst]} {
      break
    }
    dict set seen $inst 1
    lappend flops $inst
    set net [[flop_output $inst] getNet]
  }
  return $flops
}

proc port_center {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_crossings {flops leaves} {
  set crossings 0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    if {[dict get $leaves $previous] ne [dict get $leaves $inst]} {
      incr crossings
    }
  }
  return $crossings
}

# Drop a net that drives nothing, with the repeaters in front of it that then drive nothing either
proc remove_unloaded {block name} {
  set removed 0
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $loads] > 0} {
      break
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      break
    }
    if {[llength $drivers] != 1} {
      break
    }
    set inst [[lindex $drivers 0] getInst]
    set inputs [signal_pins $inst in]
    if {![is_repeater $inst] || [llength $inputs] != 1} {
      break
    }
    set next [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

# Once the tree is built, the chains of each clock are laid anew along its
# leaves (the cells that drive the flops' clock nets), so that successive
# flops share a leaf and shift hold needs no padding between them.
proc scan_order_by_leaves {chains async_inputs chain_limit} {
  set block [ord::get_db_block]

  set domains {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict set domains $inst [clock_root [$inst findITerm CLK]]
      dict set leaves $inst [[$inst findITerm CLK] getNet]
    }
  }
  lassign [crossing_flops $domains $async_inputs] capture next_stage

  set on_chains 0
  set old_nets {}
  foreach {clock range} $chains {
    lassign $range first last
    set count [expr {$last - $first + 1}]
    set flops [lmap {inst domain} $domains {expr {$domain eq $clock ? $inst : [continue]}}]
    if {[llength $flops] > $count * $chain_limit} {
      error "[llength $flops] flops on $clock do not fit $count chains of $chain_limit"
    }

    # Ends that every chain keeps, which are the net behind its scan input's
    # buffer and the pin in front of its scan output's buffer, and how far the
    # stitched chains' first and last flops lie from their ports
    set heads {}
    set tails {}
    set before 0
    set reach {in 0 out 0}
    for {set k $first} {$k <= $last} {incr k} {
      set net [port_net $block "scan_in\[$k\]"]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set net [[lindex [signal_pins [[lindex $loads 0] getInst] out] 0] getNet]
      }
      dict set heads $k $net

      set tail [$block findBTerm "scan_out\[$k\]"]
      if {$tail eq "NULL"} {
        error "scan port scan_out\[$k\] is missing"
      }
      set net [$tail getNet]
      if {$net ne "NULL" && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 0} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
            set tail [lindex [signal_pins [$iterm getInst] in] 0]
          }
        }
      }
      dict set tails $k $tail

      set old_chain [chain_flops $block $k]
      incr before [leaf_crossings $old_chain $leaves]
      if {[llength $old_chain] > 0} {
        foreach end {in out} inst [list [lindex $old_chain 0] [lindex $old_chain end]] {
          lassign [port_center $block "scan_$end\[$k\]"] port_x port_y
          lassign [inst_center $inst] x y
          dict set reach $end [expr {max([dict get $reach $end], abs($x - $port_x) + abs($y - $port_y))}]
        }
      }
    }

    # Leaf centroids
    set sums {}
    set members_of {}
    set location {}
    foreach inst $flops {
      lassign [inst_center $inst] x y
      dict set location $inst [list $x $y]
      set leaf [dict get $leaves $inst]
      if {![dict exists $sums $leaf]} {
        dict set sums $leaf {0 0 0}
      }
      lassign [dict get $sums $leaf] sum_x sum_y members
      dict set sums $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
      dict lappend members_of $leaf [list $inst $x $y]
    }
    set centers [lmap {leaf sum} $sums {
      lassign $sum sum_x sum_y members
      list $leaf [expr {$sum_x / $members}] [expr {$sum_y / $members}]
    }]

    # Leaves in a serpentine of columns, so that each chain keeps to a short
    # stretch of the north edge, where the scan ports are. The column count
    # keeps the runs along the columns about as long as the steps across.
    set ordered {}
    if {[llength $centers] > 0} {
      set xs [lmap center $centers {lindex $center 1}]
      set ys [lmap center $centers {lindex $center 2}]
      set x_low [tcl::mathfunc::min {*}$xs]
      set y_low [tcl::mathfunc::min {*}$ys]
      set width [expr {[tcl::mathfunc::max {*}$xs] - $x_low + 1}]
      set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_low)}]
      set columns [expr {max(1, round(sqrt([llength $centers] * double($width) / (3 * $height))))}]
      set by_column {}
      foreach center $centers {
        dict lappend by_column [expr {min($columns - 1, ([lindex $center 1] - $x_low) * $columns / $width)}] $center
      }
      set path {}
      set upward 1
      foreach column [lsort -integer [dict keys $by_column]] {
        set run [lsort -integer -index 2 [dict get $by_column $column]]
        lappend path {*}[expr {$upward ? $run : [lreverse $run]}]
        set upward [expr {!$upward}]
      }

      # Flops of each leaf by nearest neighbour, from where the previous leaf ended
      set at_x $x_low
      set at_y $y_low
      foreach center $path {
        set items [dict get $members_of [lindex $center 0]]
        while {[llength $items] > 0} {
          set best 0
          set best_distance -1
          set index 0
          foreach item $items {
            set distance [expr {abs([lindex $item 1] - $at_x) + abs([lindex $item 2] - $at_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
              set best $index
              set best_distance $distance
            }
            incr index
          }
          lassign [lindex $items $best] inst at_x at_y
          lappend ordered $inst
          set items [lreplace $items $best $best]
        }
      }
    }

    # Units of a first stage and the second stages behind it, which the cuts
    # and turns below keep together
    set followers {}
    dict for {inst follower} $next_stage {
      dict set followers $follower 1
    }
    set placed {}
    set units {}
    foreach inst $ordered {
      if {[dict exists $followers $inst] || [dict exists $placed $inst]} {
        continue
      }
      set unit [list $inst]
      dict set placed $inst 1
      set stage $inst
      while {[dict exists $next_stage $stage] && ![dict exists $placed [dict get $next_stage $stage]]} {
        set stage [dict get $next_stage $stage]
        lappend unit $stage
        dict set placed $stage 1
      }
      lappend units $unit
    }
    foreach inst $ordered {
      if {![dict exists $placed $inst]} {
        lappend units [list $inst]
      }
    }

    # Chains of balanced length
    set total [llength $ordered]
    set segments {}
    set segment {}
    set done 0
    foreach unit $units {
      set boundary [expr {([llength $segments] + 1) * double($total) / $count}]
      if {[llength $segment] > 0 && [llength $segments] < $count - 1 && $done + [llength $unit] / 2.0 > $boundary} {
        lappend segments $segment
        set segment {}
      }
      lappend segment $unit
      incr done [llength $unit]
    }
    lappend segments $segment
    while {[llength $segments] < $count} {
      lappend segments {}
    }

    # Each chain takes a pair of scan ports and starts from the end nearer its
    # scan input. Functional timing reaches the first and last flops from the
    # ports, so a long port wire costs slack (the top's scan inputs lie at
    # both ends of the strip and its outputs in the middle). Ports go first to
    # the cheapest chains and are then swapped between chains while that
    # lowers the sum of the squared wire lengths.
    set costs {}
    set turns {}
    for {set k $first} {$k <= $last} {incr k} {
      lassign [port_center $block "scan_in\[$k\]"] in_x in_y
      lassign [port_center $block "scan_out\[$k\]"] out_x out_y
      set index 0
      foreach segment $segments {
        set forward 0
        set reverse 0
        if {[llength $segment] > 0} {
          lassign [inst_center [lindex $segment 0 0]] head_x head_y
          lassign [inst_center [lindex $segment end end]] tail_x tail_y
          set in_head [expr {abs($in_x - $head_x) + abs($in_y - $head_y)}]
          set in_tail [expr {abs($in_x - $tail_x) + abs($in_y - $tail_y)}]
          set out_head [expr {abs($out_x - $head_x) + abs($out_y - $head_y)}]
          set out_tail [expr {abs($out_x - $tail_x) + abs($out_y - $tail_y)}]
          set forward [expr {$in_head ** 2 + $out_tail ** 2}]
          set reverse [expr {$in_tail ** 2 + $out_head ** 2}]
        }
        dict set costs $k,$index [expr {min($forward, $reverse)}]
        dict set turns $k,$index [expr {$reverse < $forward}]
        incr index
      }
    }
    set port_of {}
    set taken {}
    foreach {pair cost} [lsort -integer -stride 2 -index 1 $costs] {
      lassign [split $pair ,] k index
      if {![dict exists $port_of $index] && ![dict exists $taken $k]} {
        dict set port_of $index $k
        dict set taken $k 1
      }
    }
    set swapped 1
    while {$swapped} {
      set swapped 0
      for {set a 0} {$a < $count} {incr a} {
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
          set port_a [dict get $port_of $a]
          set port_b [dict get $port_of $b]
          if {[dict get $costs $port_a,$a] + [dict get $costs $port_b,$b]
              > [dict get $costs $port_b,$a] + [dict get $costs $port_a,$b]} {
            dict set port_of $a $port_b
            dict set port_of $b $port_a
            set swapped 1
          }
        }
      }
    }

    # Chains as flop lists, each from the end nearer its scan input
    set chain_of {}
    dict for {index k} $port_of {
      set chain_units [lindex $segments $index]
      if {[dict get $turns $k,$index]} {
        set chain_units [lreverse $chain_units]
      }

      # No chain ends on a flop that samples another domain or an asynchronous input
      set position [llength $chain_units]
      while {[incr position -1] >= 0 && [dict exists $capture [lindex $chain_units $position end]]} {}
      if {$position >= 0} {
        set chain_units [concat [lreplace $chain_units $position $position] [list [lindex $chain_units $position]]]
      }
      dict set chain_of $k [concat {*}$chain_units]
    }

    # A chain end that lies farther from its scan port than any did before
    # takes instead the nearest flop of the clock that stands alone inside a
    # chain. The long wire then runs between two flops, with a whole cycle in
    # functional timing, rather than from a port with its budget. Clusters of
    # flops midway between the ports need this (the top's middle edge store).
    set moved_ends 0
    foreach k [dict keys $chain_of] {
      foreach end {in out} {
        set chain [dict get $chain_of $k]
        if {[llength $chain] == 0} {
          continue
        }
        lassign [port_center $block "scan_$end\[$k\]"] port_x port_y
        lassign [dict get $location [lindex $chain [expr {$end eq "in" ? 0 : "end"}]]] x y
        set best_distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best_distance <= [dict get $reach $end]} {
          continue
        }
        set best ""
        dict for {other members} $chain_of {
          for {set position 1} {$position < [llength $members] - 1} {incr position} {
            set inst [lindex $members $position]
            if {[dict exists $followers $inst] || [dict exists $next_stage $inst]
                || ($end eq "out" && [dict exists $capture $inst])} {
              continue
            }
            lassign [dict get $location $inst] x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$distance < $best_distance} {
              set best [list $other $position $inst]
              set best_distance $distance
            }
          }
        }
        if {$best ne ""} {
          lassign $best other position inst
          incr moved_ends
          dict set chain_of $other [lreplace [dict get $chain_of $other] $position $position]
          if {$end eq "in"} {
            dict set chain_of $k [linsert [dict get $chain_of $k] 0 $inst]
          } else {
            dict set chain_of $k [linsert [dict get $chain_of $k] end $inst]
          }
        }
      }
    }

    # Reconnect the chains. SI pins take the previous flop's output net
    # itself, so that buffers left on the old chain nets can go.
    set after 0
    set longest 0
    dict for {k segment} $chain_of {
      if {[llength $segment] > $chain_limit} {
        error "chain $k on $clock holds [llength $segment] flops, over $chain_limit"
      }
      set net [dict get $heads $k]
      foreach inst $segment {
        set pin [$inst findITerm SI]
        set old [$pin getNet]
        if {$old ne $net} {
          if {$old ne "NULL"} {
            lappend old_nets [$old getName]
            $pin disconnect
          }
          $pin connect $net
        }
        set output [flop_output $inst]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [$block makeNewNetName]]
          $output connect $net
        }
      }
      set tail [dict get $tails $k]
      set old [$tail getNet]
      if {$old ne $net} {
        if {$old ne "NULL"} {
          lappend old_nets [$old getName]
          $tail disconnect
        }
        $tail connect $net
      }
      incr after [leaf_crossings $segment $leaves]
      set longest [expr {max($longest, [llength $segment])}]
      incr on_chains [llength $segment]
    }
    puts "scan: $clock has $count chains of [llength $flops] flops on [llength $centers] leaves,\
      $before leaf crossings before and $after after, longest chain $longest, $moved_ends ends moved nearer their ports"
  }
  if {$on_chains != [dict size $domains]} {
    error "[expr {[dict size $domains] - $on_chains}] scan flops are on no chain"
  }

  set removed 0
  foreach name [lsort -unique $old_nets] {
    incr removed [remove_unloaded $block $name]
  }
  puts "scan: $removed buffers and inverters left without loads removed"
}
