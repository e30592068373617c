# Placement of the columns, the edge stores' SRAMs and the pins of line_store

proc micron {value} {
  return [[ord::get_db_block] micronsToDbu $value]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
set die [$block getDieArea]

# Columns and edge stores alternate from the west region eastwards. Blocks go
# on a 0.192 um grid, common to the M4, M5 and M6 tracks, so that the columns'
# pins stay on the top's tracks.
set track_step [micron 0.192]
set column_height [[[$block findInst [lindex $partitions 0]] getMaster] getHeight]
set column_y [expr {([$die dy] - $column_height) / 2 / $track_step * $track_step}]
set x [expr {[$die xMin] + [micron [expr {$west_region_width + $channel}]]}]
foreach column $partitions store [concat $edge_stores {{}}] {
  set inst [$block findInst $column]
  if {$inst eq "NULL"} {
    error "line_store has no $column"
  }
  set x [expr {($x + $track_step / 2) / $track_step * $track_step}]
  $inst setOrient R0
  $inst setLocation $x $column_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + [[$inst getMaster] getWidth] + [micron $channel]}]
  if {$store eq ""} {
    continue
  }

  # The pixel SRAM is mirrored, so that both SRAMs' pins face the channel between them
  set pixels ""
  set meta ""
  foreach sram [$block getInsts] {
    if {![string match $store.* [$sram getName]]} {
      continue
    }
    switch [[$sram getMaster] getName] {
      fakeram7_256x256 { set pixels $sram }
      fakeram_256x128 { set meta $sram }
    }
  }
  if {$pixels eq "" || $meta eq ""} {
    error "$store lacks its two SRAMs"
  }
  set sram_y [expr {[$core yMin] + ([$core dy] - [[$pixels getMaster] getHeight]) / 2}]
  set sram_y [expr {$sram_y / [micron 2.16] * [micron 2.16]}]
  set sram_x [expr {($x + $site_width - 1) / $site_width * $site_width}]
  $pixels setOrient MY
  $pixels setLocation $sram_x $sram_y
  $pixels setPlacementStatus FIRM
  set sram_x [expr {$sram_x + [[$pixels getMaster] getWidth] + [micron $pair_channel]}]
  set sram_x [expr {($sram_x + $site_width / 2) / $site_width * $site_width}]
  $meta setOrient R0
  $meta setLocation $sram_x $sram_y
  $meta setPlacementStatus FIRM
  set x [expr {$x + [micron [expr {$slot_width + $channel}]]}]
}
