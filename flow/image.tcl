# Picture of a placed or routed level, from its DEF, for the documents

source $::env(TECH_TCL)
foreach lef [concat $::tech_lefs $::macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Cells, macros and pins, with the signal wires only once routed
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
save_image -width $::env(WIDTH) \
  -display_option [list Nets/Signal $routed] \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(IMAGE)
