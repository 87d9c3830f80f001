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

# How much cell area one percent of the clock period is worth to the repairs (1.2 unless set),
# and whether a setup repair that leaves a miss goes on to close the ends within reach. The
# database keeps both for the later steps.
proc set_repair_prices {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}

# The repairs also buffer nets over and into hardened blocks against crosstalk, for which no
# limit of the design asks. The database keeps the setting for the later steps.
proc skip_noise_repair {} {
  set_signoff_parts -noise_cures 0
}
