# ROUTER STEPS
# Steps of the layout flow that take commands or options of the place-and-route tool that the
# open tools lack. The flow's scripts call these procedures and keep to OpenROAD's commands.

proc build_clock_tree {useful_skew args} {
  clock_tree_synthesis {*}$args -useful_skew $useful_skew
}

proc mend_route_markers {} {
  finish_route
}

proc check_routing {path} {
  detailed_route -check_only -output_drc $path -verbose 0
}

proc extract_with_faults {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}

proc extract_for_skew {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Setup and hold are repaired in rounds that route the touched nets again, extract again and are
# undone where they lose; margins are in ps.
proc repair_routed_layout {rounds setup_margin hold_margin rules bottom top} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
