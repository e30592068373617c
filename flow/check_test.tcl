# The stage checks on a small bad design, each of which must refuse it

set flow_dir [file dirname [file normalize [info script]]]
set cases $::env(CASES)
source $::env(TECH_TCL)
source [file join $flow_dir checks.tcl]

foreach lef [concat $::tech_lefs $::macro_lefs] {
  read_lef $lef
}
foreach lib $::libs_ss {
  read_liberty $lib
}
read_def $cases/flow_bad.def

set accepted 0
proc expect_refusal {name script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "refused $name: $message"
  } else {
    puts "ACCEPTED $name: the check passed a bad design"
    incr ::accepted
  }
}

# The first SDC matches everything but leaves the data ports without delay
read_checked_sdc $cases/unconstrained.sdc
expect_refusal constrained check_constrained
expect_refusal sdc [list read_checked_sdc $cases/unmatched.sdc]
expect_refusal macros {check_macros {R0 MY}}
expect_refusal supplies {check_supplies {VDD VSS}}

if {$accepted > 0} {
  exit 1
}
puts "flow checks: all refused the bad design"
