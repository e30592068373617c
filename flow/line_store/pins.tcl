# Pin placement of line_store, around the finished power grid

set die [$block getDieArea]

# The clock enters in the middle of the north edge
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
place_pin -pin_name clk -layer M5 -location [list [$block dbuToMicrons $half_x] [$block dbuToMicrons [$die yMax]]] -force_to_die_boundary

# Each column's ports above and below it, APB at the west end
set edges {north top south bottom east right west left}
foreach {pattern instance} $pin_spans {
  set box [[$block findInst $instance] getBBox]
  set side [expr {[string match filter* $pattern] ? "bottom" : "top"}]
  set names [lmap bterm [$block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]
  set_io_pin_constraint -pin_names $names -region $side:[$block dbuToMicrons [$box xMin]]-[$block dbuToMicrons [$box xMax]]
}
foreach {side patterns} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set spanned 0
    foreach {pattern instance} $pin_spans {
      if {[string match $pattern $name]} {
        set spanned 1
      }
    }
    foreach pattern $patterns {
      if {!$spanned && [string match $pattern $name] && $name ni $centered_pins} {
        lappend names $name
      }
    }
  }
  if {[llength $names] > 0} {
    set_io_pin_constraint -pin_names [lsort -unique $names] -region [dict get $edges $side]:*
  }
}
place_pins -hor_layers {M4 M6} -ver_layers M5
