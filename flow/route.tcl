# Routing stage

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

read_stage $::env(CTS_ODB)
read_propagated_sdc
set_stage_layers

# Lengthen the link_clk pin to three tracks
# Its trunk rises to Metal4 on the pin, and the track at the die's edge is
# too near the edge for the trunk's width and spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm link_clk]
set box [$bterm getBBox]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
place_pin -pin_name link_clk -layer [$layer getName] -force_to_die_boundary \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -pin_size [list [expr {3 * $::env(TRACK_PITCH_X)}] [expr {double([$layer getWidth]) / $dbu}]]

# Route globally; an overflow stops the stage
global_route -congestion_report_file $stage_dir/congestion.rpt
puts "route: global route without overflow"
estimate_parasitics -global_routing
report_clock_sinks global_route
report_corners global_route

# Repair on the global routes
global_route -start_incremental
run_hook route_repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_limits
run_hook route_recover
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners global_route_repair

# Repair antennas with diodes, keeping a margin below the ratios
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
estimate_parasitics -global_routing

# Route in detail only with timing nearly met
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$::env(ROUTE_SETUP_GATE)} {
    error [format "route: setup slack %.3f ns on the global routes, beyond the %.3f ns gate" \
               $setup_slack $::env(ROUTE_SETUP_GATE)]
}

# Route again from the standing wires while violations are left
proc route_in_detail {} {
    for {set round 1} {$round <= $::env(ROUTE_ROUNDS)} {incr round} {
        detailed_route -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -or_seed $::env(ROUTE_SEED) -verbose 1
        set violations [detailed_route_num_drvs]
        puts "route: round $round left $violations router violations"
        if {$violations == 0} { break }
    }
    return $violations
}

# Stack the trunk pins, then route in detail
stack_trunk_pins
route_in_detail

# Repair the antennas that the routes left and route those nets again
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antennas > 0} {
    puts "route: $antennas antenna violations after detailed routing, repairing"
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
    route_in_detail
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
}
restack_trunks_in_detail
widen_trunks_in_detail
puts "route: [llength [trunk_stack_faults]] trunk nets with a via off their own stack places"
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations"
puts "route: [detailed_route_num_drvs] router violations"

global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
