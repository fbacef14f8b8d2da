# ECO stage on the routed database

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

read_stage $::env(ROUTED_ODB)
read_propagated_sdc
set_stage_layers
hold_trunk_layers [get_nets [lmap net [clock_trunk_nets] { $net getName }]] $::env(TRUNK_LAYERS)
use_extraction_rules $::env(RCX_RULES)

# Count what the extracted layout still misses
proc eco_violations {} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [limit_violations]
    puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, load and fanout violations" $setup $hold $limits]
    return [expr {($setup < 0) + ($hold < $::env(ECO_HOLD_MARGIN)) + ($limits > 0)}]
}

extract_for_timing $::env(RCX_RULES)
report_corners eco_before
set misses [eco_violations]

# Repair the last violations on the routed design
# The touched nets lose their wires and are routed again from new guides,
# while every other net keeps its wiring. The repair also runs with no
# miss left, because sign-off extracts the slow corner at 1.12 times this
# stage's capacitance, so slews just under the limit here can fail there.
if {$misses > 0 || $::env(ECO_ALWAYS_REPAIR)} {
    # Note where the cells of the trunk nets stand, and their stacks
    note_trunk_stacks
    set trunk_cells [dict create]
    foreach net [clock_trunk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set trunk_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        }
    }

    global_route -start_incremental
    run_hook eco_repair
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    repair_limits
    run_hook eco_recover
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    detailed_placement
    check_placement
    global_route -end_incremental

    # Stack again the trunk nets whose cells the repair moved, resized or added
    # The router would join their changed pins on Metal2 and Metal3.
    foreach net [clock_trunk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
            if {![dict exists $trunk_cells [$inst getName]] || [dict get $trunk_cells [$inst getName]] ne $now} {
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                break
            }
        }
    }
    stack_trunk_pins
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
        -or_seed $::env(ROUTE_SEED) -verbose 1
    set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
    if {$antennas > 0} {
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
        check_placement
        detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -or_seed $::env(ROUTE_SEED) -verbose 1
    }
    restack_trunks_in_detail
    widen_trunks_in_detail
    run_hook eco_trunks
    extract_for_timing $::env(RCX_RULES)
    report_corners eco_after
    eco_violations
    puts "eco: [check_antennas] antenna violations, [detailed_route_num_drvs] router violations"
} else {
    puts "eco: nothing to repair"
}

global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
