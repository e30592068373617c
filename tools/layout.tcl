# Layout steps that need the layout tool's own commands or options. The flow
# calls these procedures by name, so that another tool needs only its own
# copy of this file.

# Clock tree, with bounds on the skew and on the slew at the sinks, and the
# slew that the leaves aim at, if given. With gate copies the tree may copy
# clock gates so that each copy drives a cluster of its registers. Without
# double spacing the tree's nets take the signal nets' rule.
proc build_clock_tree {cells skew_limit sink_slew leaf_slew gate_copies double_spacing} {
  set options [list -buf_list $cells -max_skew $skew_limit -max_sink_slew $sink_slew]
  if {$leaf_slew ne ""} {
    lappend options -max_slew $leaf_slew
  }
  if {$gate_copies} {
    lappend options -clone_clock_gates
  }
  if {!$double_spacing} {
    lappend options -apply_ndr none
  }
  clock_tree_synthesis {*}$options
}

# Repair keeps the port buffers, and builds a tree below inputs that are
# under case analysis (scan_en in functional mode)
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

proc repair_design_with_case_ports {} {
  repair_design -case_ports
}

# Hold repair. With missed_only set it pads only the endpoints that miss the
# margin; left to itself the repair also pads endpoints that meet hold
# narrowly, against coupling and variation that the margins already stand
# for.
proc repair_hold {margin missed_only} {
  if {$missed_only} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
  } else {
    repair_timing -hold -hold_margin $margin
  }
}

# Repair on extracted wires in rounds, each routed and extracted again and
# undone if it loses. Hold repair pads only the endpoints that miss the
# margin: left to itself the repair also pads every endpoint that meets hold
# narrowly, which at the top took 2,404 cells on endpoints that passed.
proc repair_on_extraction {setup_margin hold_margin rcx_rules markers} {
  repair_routed_timing -all_gains -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rcx_rules] -route_args [list -output_drc $markers]
}

# Design rule check of the routed layout, without routing
proc check_routes {markers} {
  detailed_route -check_only -output_drc $markers
}

# Layer range of a group of nets, which both routers and the repairs keep.
# With a length bound the nets are routed first and give way last, and with
# a match tolerance they are drawn as long as the longest of the group.
proc hold_net_routing {nets layers max_length match_length} {
  set options [list -layers $layers]
  if {$max_length ne ""} {
    lappend options -max_length $max_length
  }
  if {$match_length ne ""} {
    lappend options -match_length $match_length
  }
  set_net_routing {*}$options $nets
}

# Wiring faults of the routed layout (opens and unconnected pins), counted
proc count_wiring_faults {} {
  return [check_wiring]
}

# Repair buffers nets into and over hardened blocks for sharper edges, against
# coupling that no limit of the project states. With 0 those nets answer the
# slew, load and fanout limits alone. The setting is kept in the database.
proc block_net_cures {on} {
  set_signoff_parts -noise_cures $on
}
