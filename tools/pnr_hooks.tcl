# Router commands of the layout stages

# Hold nets to a range of routing layers
proc hold_trunk_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Route in detail with some nets first
# The nets named are routed first and give way last.
proc route_nets_first {nets args} {
    detailed_route {*}$args -first_nets $nets
}

# Build the clock trees with a bound on skew
# Without the bound the tree builder spends skew on timing.
proc build_clock_trees {skew_bound args} {
    clock_tree_synthesis {*}$args -max_skew $skew_bound
}

# Repair drive and slew, ports under case analysis included
# Nets of such ports keep all their loads otherwise, which leaves the scan
# enable without a buffer tree.
proc repair_design_with_case_ports {args} {
    repair_design -case_ports {*}$args
}

# Name the extraction rules for estimates and extraction
proc use_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Extract the routed wires straight into the timer
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Let placement and setup repair give slack beyond the target for area
# The setting is kept in the database for the later stages.
proc spend_slack_on_area {} {
    set_opt_config -spend_slack 1
}
