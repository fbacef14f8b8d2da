# Grade reports at the stages

source grade125/report.tcl

# Report the groups with the tree built, before its repair
proc hook_cts_repair {} {
    grade_report cts_tree
}

# Report the groups on the global routes, before their repair
proc hook_route_repair {} {
    estimate_parasitics -global_routing
    grade_report global_route
}
