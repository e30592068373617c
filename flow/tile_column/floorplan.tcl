# Macro and pin placement of tile_column

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

foreach {master count} {fakeram_256x128 8 fakeram7_64x256 2 fakeram7_128x64 1} {
  if {[llength [macros_of $block $master]] != $count} {
    error "tile_column needs $count $master, the netlist has [llength [macros_of $block $master]]"
  }
}

proc micron {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# Above-row banks: four mirrored pairs, pins facing a shared channel.
# Pairs stand back to back, so only the channels hold logic. They abut
# exactly, because a gap of under one site would leave their M4 obstructions
# closer than the M4 spacing.
set banks [macros_of $block fakeram_256x128]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_y [expr {[$core yMin] + [micron $south_band]}]
set x [$core xMin]
foreach {west east} $banks {
  $west setOrient MY
  $west setLocation $x $bank_y
  set x [expr {$x + $bank_width + [micron $pair_channel]}]
  set x [expr {($x + $site_width / 2) / $site_width * $site_width}]
  $east setOrient R0
  $east setLocation $x $bank_y
  set x [expr {$x + $bank_width}]
}

# Left column: a stack at the east edge, pins facing west across the wider channel
set stack_x [expr {([$core xMax] - [[[lindex [macros_of $block fakeram7_64x256] 0] getMaster] getWidth]) / $site_width * $site_width}]
set y $bank_y
set step [expr {8 * $row_height}]
foreach inst [concat [macros_of $block fakeram7_64x256] [macros_of $block fakeram7_128x64]] {
  $inst setOrient R0
  $inst setLocation $stack_x $y
  set y [expr {($y + [[$inst getMaster] getHeight] + $step - 1) / $step * $step}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
