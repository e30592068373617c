# The flow's wire RC with every layer's capacitance 20% high

rename set_layer_rc set_layer_rc_as_given
proc set_layer_rc {args} {
  if {[dict exists $args -capacitance]} {
    dict set args -capacitance [expr {[dict get $args -capacitance] * 1.2}]
  }
  set_layer_rc_as_given {*}$args
}
source $::rc_file
rename set_layer_rc {}
rename set_layer_rc_as_given set_layer_rc
