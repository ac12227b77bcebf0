# ROUTER HOOKS
# laypnr refuses to extract a net that the router left shorted or open. The top's first routes
# have such nets, so extraction goes on through them and sign-off judges the shorts.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  read_spef $spef
}

# laypnr's tree builder spends skew on timing unless a bound is given.
proc build_clock_tree {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair on a routed layout adds and resizes cells but moves none of the others.
proc repair_placed {args} {
  repair_timing {*}$args -skip_cell_moves
}

# laypnr repairs a routed layout in rounds, each on extracted wires, routed, extracted again and
# taken back where it loses. Slew and load repairs take turns there, the worst first and far
# apart, where one round of them all left the wires too crowded to route.
proc repair_routed {setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules -allow_connection_faults] \
    -route_args [list -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer]
  return 1
}

# laypnr checks the wires as they stand, which catches faults the last call's report missed.
proc check_routes {report last_report} {
  detailed_route -check_only -output_drc $report
  return [route_violations $report]
}
