# Power grid of line_store: rails on M1 and M2 in the top's own rows, straps on
# M7 across the whole strip, M8 and M9 above them for power only. The columns'
# M6 supply pins join the M7 straps, the edge stores' SRAMs join them from M4.

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 5.4 -offset 1.0

# M8 and M9 come in pairs of straps at their widest, since the partitions
# draw about 95 mA each. A bump's pad covers both M9 straps of its pair. M9
# straps 1.1 um apart were dropped without a message, so a pair stands 6 um
# apart.
foreach offset {4 12} {
  add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 2.1 -pitch 20 -offset $offset
}
foreach offset {10 16} {
  add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing [expr {$feed_pitch / 2 - 1.9}] -pitch $feed_pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# Vias of the default pitch break the cut spacing from V6 up
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name columns -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid columns -layers {M6 M7} -cut_pitch {0.08 0.08}

define_pdn_grid -name sram -macro -default -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch {0.08 0.08}
pdngen

# Feed points on the M9 straps, as the bumps would feed them: one bump a rail
# every feed pitch in both directions, each fed over the length of strap that
# its pad covers. A single point a bump puts most of the drop into the thin M9
# around it. Sign-off reads them as its power sources.
set sources {}
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDX] > [$box getDY]} {
        continue
      }
      set x [$block dbuToMicrons [expr {([$box xMin] + [$box xMax]) / 2}]]
      for {set y [expr {$feed_pitch / 2.0}]} {$y < [$block dbuToMicrons [$box yMax]]} {set y [expr {$y + $feed_pitch}]} {
        for {set step [expr {1.0 - $bump_pad / 2.0}]} {$step < $bump_pad / 2.0} {set step [expr {$step + 2.0}]} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M9 strap on $net"
  }
  lappend sources "sources.$net = \[[join $points {, }]\]"
}
set stream [open $build/power_sources.toml w]
puts $stream "\[power\]"
puts $stream [join $sources \n]
close $stream
puts "grid: [llength $sources] supply nets fed on M9, written to $build/power_sources.toml"
