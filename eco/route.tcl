# Memory test ECO: repair the new paths and route them incrementally

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

read_stage $::env(PLACED_ODB)
read_propagated_sdc
set_stage_layers
hold_trunk_layers [get_nets [lmap net [clock_trunk_nets] { $net getName }]] $::env(TRUNK_LAYERS)
use_extraction_rules $::env(RCX_RULES)
set block [ord::get_db_block]

# Read the cells that the ECO added
set new_cells [dict create]
set list_file [open [file dirname $::env(PLACED_ODB)]/added_cells.txt]
foreach name [split [string trim [read $list_file]] \n] { dict set new_cells $name 1 }
close $list_file

# Note the routed trunk nets' stacks and where their cells stand
note_trunk_stacks
set trunk_cells [dict create]
foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set trunk_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
}

# Keep every cell of release 1.0 as it is
# Repairs may buffer its nets but neither resize nor move its cells.
set base_names {}
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]]} {
        lappend base_names [$inst getName]
        dict set base_cells [$inst getName] 1
    }
}

# Lock every cell of release 1.0 for the whole stage
# Diode and buffer placement would otherwise shift a few of them aside.
set base_status [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        dict set base_status $inst PLACED
        $inst setPlacementStatus LOCKED
    }
}

proc legalize_new_cells {} {
    detailed_placement
    check_placement
}

# Route globally every net that the earlier stages left without wires
# Each such net is joined again inside the incremental session, so that
# the router takes it for a changed net.
global_route -start_incremental
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    if {[$net getWire] ne "NULL"} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr unrouted
}
global_route -end_incremental
puts "route: $unrouted unrouted nets routed globally"
estimate_parasitics -global_routing
report_corners route_global

# Repair the new paths against the global routes
set_dont_touch [get_cells $base_names]
global_route -start_incremental
repair_design -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_limits
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]] && ![dict exists $new_cells [$inst getName]]} {
        dict set new_cells [$inst getName] 1
    }
}
legalize_new_cells
global_route -end_incremental
estimate_parasitics -global_routing
report_corners route_repaired

# Stack again the trunk nets whose pins changed
# The router would join their changed pins on Metal2 and Metal3.
set restacked 0
foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $trunk_cells [$inst getName]] || [dict get $trunk_cells [$inst getName]] ne $now} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr restacked
            break
        }
    }
}
set trunk_names {}
foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL"} { assign_ndr -ndr clock_trunk -net [$net getName] }
    lappend trunk_names [$net getName]
}
hold_trunk_layers [get_nets $trunk_names] $::env(TRUNK_LAYERS)
stack_trunk_pins
puts "route: $restacked trunk nets stacked again"

# Route in detail, then repair antennas and route again while any are left
# Rerouted long nets can break the antenna rule again.
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -or_seed $::env(ROUTE_SEED) -verbose 1
for {set round 1} {$round <= $::env(ROUTE_ROUNDS)} {incr round} {
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    puts "route: round $round, $antennas antenna violations, [detailed_route_num_drvs] router violations"
    if {$antennas == 0} { break }
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    legalize_new_cells
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -or_seed $::env(ROUTE_SEED) -verbose 1
}
restack_trunks_in_detail
widen_trunks_in_detail

extract_for_timing $::env(RCX_RULES)
report_corners route
puts "route: [llength [trunk_stack_faults]] trunk nets with a via off their own stack places"
puts "route: [check_antennas] antenna violations, [detailed_route_num_drvs] router violations"

# List every added cell for the sign-off configuration
set list_file [open $stage_dir/added_cells.txt w]
puts $list_file [join [lsort [dict keys $new_cells]] \n]
close $list_file

dict for {inst placement} $base_status { $inst setPlacementStatus $placement }
global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
