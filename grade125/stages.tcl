# Grade reports at the stages

source grade125/report.tcl

# Report the groups with the tree built, before its repair
# Then keep two sites free beside every cell with a trunk pin. Two trunk
# stacks on neighbouring cells leave no room at double width and spacing
# for a third one between them, on a buffer's input between its own output
# and the next cell's.
proc hook_cts_repair {} {
    grade_report cts_tree
    set names {}
    foreach net [clock_trunk_nets] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE"} { lappend names [$inst getName] }
        }
    }
    set names [lsort -unique $names]
    set_placement_padding -instances [get_cells $names] -left 2 -right 2
    puts "trunks: [llength $names] cells with a trunk pin keep two sites free on each side"
}

# Report the groups on the global routes, before their repair
proc hook_route_repair {} {
    estimate_parasitics -global_routing
    grade_report global_route
}

# Mirror the cells whose pin a trunk net still misses after the restack rounds
# The sites and the tracks share one pitch, so a move along the row keeps
# the pin where it is against the tracks, and only a mirror moves it. The
# cell's nets are routed again from new guides.
proc hook_eco_trunks {} {
    set block [ord::get_db_block]
    set mirror {R0 MY MY R0 MX R180 R180 MX}
    for {set round 1} {$round <= 2} {incr round} {
        set faults [trunk_stack_faults]
        puts "trunks: round $round, [llength $faults] trunk nets off their stacks: $faults"
        if {![llength $faults]} { return }

        # Mirror each cell whose pin is nearest to a via off the stacks
        global_route -start_incremental
        set cells {}
        foreach name $faults {
            lassign [report_trunk_fault $name] x y
            foreach iterm [[$block findNet $name] getITerms] {
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {$pin_x == $x && $pin_y == $y} { lappend cells [$iterm getInst] }
            }
        }
        foreach inst [lsort -unique $cells] {
            set box [$inst getBBox]
            set corner [list [$box xMin] [$box yMin]]
            $inst setOrient [dict get $mirror [$inst getOrient]]
            $inst setLocation {*}$corner
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} { continue }
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                if {[dict exists $::trunk_stacks [$net getName]]} { dict unset ::trunk_stacks [$net getName] }
            }
            puts "trunks: mirrored [$inst getName] to [$inst getOrient]"
        }
        global_route -end_incremental

        # Route the faulty nets first, then the rest of the cells' nets
        stack_trunk_pins $faults
        route_nets_first $faults -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -or_seed $::env(ROUTE_SEED) -verbose 1
        widen_trunks_in_detail
        puts "trunks: round $round mirrored [llength [lsort -unique $cells]] cells, [detailed_route_num_drvs] router violations"
    }
    set faults [trunk_stack_faults]
    foreach name $faults { report_trunk_fault $name }
    puts "trunks: [llength $faults] trunk nets left off their stacks, for the trunk report to judge"
}

# Name the first via below Metal4 off a net's stack places, and the pin nearest to it
proc report_trunk_fault {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
    set places [dict create]
    foreach cut [dict get $::trunk_stacks $name] {
        foreach {x y} $cut { dict set places "$x $y" 1 }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint_ext] 0 1]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            if {[[[$decoder getTechVia] getBottomLayer] getRoutingLevel] < $top_level && ![dict exists $places $point]} { break }
        }
    }
    lassign $point x y
    set nearest ""
    set best 1e12
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set place [list $pin_x $pin_y]
        }
    }
    puts [format "trunks: %s off its stacks at %.2f, %.2f um, nearest pin %s" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}] $nearest]
    return $place
}
