# Shared stage set-up and reports

# Load the router's own commands
source $::env(PNR_HOOKS)

# Read the kit at the slow and fast corners, then a saved stage
proc read_stage {odb} {
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
    read_db $odb
    source $::env(LAYER_RC)
    set_dont_use $::env(DONT_USE_CELLS)
}

# Read the functional constraints with the clocks propagated
proc read_propagated_sdc {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
}

# Run a script with the test ports free of case analysis
# Holding scan_en and test_mode constant hides the slew of their buffer trees
# from the timer, while sign-off still holds those nets to the limits.
proc with_test_ports_free {script} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set result [uplevel 1 $script]
    read_propagated_sdc
    return $result
}

# Repair slew, load and fanout with a margin for the slow corner's wires
proc repair_limits {} {
    with_test_ports_free {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) \
            -max_utilization $::env(MAX_UTILIZATION)
    }
}

# Count the slew, load and fanout violations, test ports included
proc limit_violations {} {
    with_test_ports_free {
        expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
              + [sta::max_fanout_violation_count]}
    }
}

# Set the routing layers and their capacity
# Trunk nets keep to Metal4 and Metal5, and leaf nets take the signal layers
proc set_stage_layers {} {
    set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(TRUNK_LAYERS)
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# List the clock nets from each clock port down to the sinks
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set queue {}
    foreach port {core_clk link_clk} {
        set net [[$block findBTerm $port] getNet]
        lappend queue $net
    }
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} { continue }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $nets
}

# Pick the trunk nets: clock nets that load a buffer, inverter or clock gate
# A leaf net is one whose loads are flops and SRAM clock pins alone.
# Antenna diodes are no loads.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend trunks $net
                break
            }
        }
    }
    return $trunks
}

# Move the cells off the supply grid where a trunk pin lies
# Under each TopMetal1 strap the grid drops a via stack onto every rail, so
# Metal4 there has a pad every row, and each Metal5 strap covers the rows
# beneath it. A trunk pin under either has no straight way up to a free
# track, and the router steps it aside on Metal3. A cell with such a pin
# moves sideways off a column, or one row off a Metal5 strap, and the cells
# are legalized again.
proc move_trunk_cells_off_grid {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clearance_x [expr {round(2 * $::env(TRACK_PITCH_X) * $dbu)}]
    set clearance_y [expr {round(2 * $::env(TRACK_PITCH_Y) * $dbu)}]
    set columns {}
    set bands {}
    foreach supply [$block getNets] {
        if {[$supply getSigType] ni {POWER GROUND}} { continue }
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} { continue }
                set layer [[$box getTechLayer] getName]
                if {$layer eq "TopMetal1"} {
                    lappend columns [list [expr {[$box xMin] - $clearance_x}] [expr {[$box xMax] + $clearance_x}]]
                } elseif {$layer eq "Metal5" && [$box getDX] > [$box getDY]} {
                    lappend bands [list [$box xMin] [expr {[$box yMin] - $clearance_y}] [$box xMax] [expr {[$box yMax] + $clearance_y}]]
                }
            }
        }
    }
    for {set round 1} {$round <= 3} {incr round} {
        set moves [dict create]
        foreach net [clock_trunk_nets] {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $moves $inst]} { continue }
                set pin [$iterm getBBox]
                foreach column $columns {
                    lassign $column low high
                    if {[$pin xMax] <= $low || [$pin xMin] >= $high} { continue }
                    set left [expr {[$pin xMax] - $low}]
                    set right [expr {$high - [$pin xMin]}]
                    dict set moves $inst [list [expr {$left < $right ? -$left : $right}] 0]
                    break
                }
                if {[dict exists $moves $inst]} { continue }
                foreach band $bands {
                    lassign $band x1 y1 x2 y2
                    if {[$pin xMax] <= $x1 || [$pin xMin] >= $x2 || [$pin yMax] <= $y1 || [$pin yMin] >= $y2} { continue }
                    set row [[$inst getMaster] getHeight]
                    set up [expr {([$pin yMin] + [$pin yMax]) / 2 > ($y1 + $y2) / 2}]
                    dict set moves $inst [list 0 [expr {$up ? $row : -$row}]]
                    break
                }
            }
        }
        puts "grid: round $round, [dict size $moves] cells with a trunk pin under the supply grid"
        if {![dict size $moves]} { return }
        dict for {inst shift} $moves {
            lassign [$inst getLocation] x y
            lassign $shift dx dy
            $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        }
        detailed_placement
    }
}

# Give every trunk pin a straight via stack up to Metal4
# Left to itself, the router steps a trunk pin's vias aside on Metal2 and
# Metal3 to reach a free Metal4 track, mostly where two trunk pins lie a
# track apart, as the input and output of one tree buffer do. Each stack is
# put on tracks inside its pin, at least two Metal4 tracks or three Metal3
# tracks from the stacks of other trunk nets, and the router joins the
# stacks on Metal4 and Metal5. A Metal1 pin too narrow for a via on a track
# keeps its first via inside the pin and steps to the track by less than one
# track. Nets that already carry wires are left as they are, and the pins
# of the nets named first choose their places before all others.
proc stack_trunk_pins {{first {}}} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch_x [expr {round($::env(TRACK_PITCH_X) * $dbu)}]
    set pitch_y [expr {round($::env(TRACK_PITCH_Y) * $dbu)}]
    set metal1 [$tech findLayer Metal1]
    set metal3 [$tech findLayer Metal3]
    set metal4 [$tech findLayer Metal4]
    set via2 [$tech findVia Via2_YX]
    set via3 [$tech findVia Via3_XY]

    # Read the Metal1 enclosure of both first vias
    set first_vias {}
    foreach name {Via1_XY Via1_YY} {
        set via [$tech findVia $name]
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $metal1} {
                lappend first_vias [list $via [expr {-[$box xMin]}] [expr {-[$box yMin]}]]
            }
        }
    }

    # List the stack places of each pin: on tracks, or as near as the pin allows
    set die [$block getDieArea]
    set pins {}
    if {![info exists ::trunk_stacks]} { set ::trunk_stacks [dict create] }
    if {![info exists ::trunk_refused]} { set ::trunk_refused [dict create] }
    set placed 0
    set chosen {}
    foreach net [clock_trunk_nets] {
        if {[$net getWire] ne "NULL"} {
            if {[dict exists $::trunk_stacks [$net getName]]} {
                foreach point [dict get $::trunk_stacks [$net getName]] {
                    lappend chosen [list {*}[lrange $point 4 5] $net]
                }
            }
            continue
        }
        set rank [expr {[$net getName] in $first ? 0 : 1}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set origin [$inst getBBox]
            set orient [$inst getOrient]
            set places {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $metal1} { continue }
                    set x1 [$box xMin]; set x2 [$box xMax]
                    set y1 [$box yMin]; set y2 [$box yMax]
                    if {$orient in {MX R180}} {
                        lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
                    }
                    if {$orient in {MY R180}} {
                        lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
                    }
                    set x1 [expr {$x1 + [$origin xMin]}]; set x2 [expr {$x2 + [$origin xMin]}]
                    set y1 [expr {$y1 + [$origin yMin]}]; set y2 [expr {$y2 + [$origin yMin]}]
                    foreach first_via $first_vias {
                        lassign $first_via via half_x half_y
                        set xs [track_places [expr {$x1 + $half_x}] [expr {$x2 - $half_x}] $pitch_x]
                        set ys [track_places [expr {$y1 + $half_y}] [expr {$y2 - $half_y}] $pitch_y]
                        foreach x $xs {
                            foreach y $ys {
                                lassign $x x_pin x_track
                                lassign $y y_pin y_track
                                # A step on Metal3 costs more than one on Metal2
                                set step [expr {10 * abs($x_pin - $x_track) + abs($y_pin - $y_track)}]
                                lappend places [list $via $x_pin $y_pin $x_track $y_track $step]
                            }
                        }
                    }
                }
            }
            if {[llength $places]} {
                lappend pins [list $rank [llength $places] $net $iterm $places]
            } else {
                puts "stack: no via place on [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }

        # Land on a port pin below Metal4 away from the die's edge
        set layer_rule [[$net getNonDefaultRule] getLayerRule $metal4]
        set edge [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing]}]
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $metal3} { continue }
                    set y [expr {(([$box yMin] + [$box yMax]) / 2 / $pitch_y) * $pitch_y}]
                    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
                    set places {}
                    foreach x [track_places [$box xMin] [$box xMax] $pitch_x] {
                        set x [lindex $x 1]
                        if {$x - $edge < [$die xMin] || $x + $edge > [$die xMax]} { continue }
                        lappend places [list port $x $y $x $y [expr {abs($x - $middle)}]]
                    }
                    if {[llength $places]} { lappend pins [list $rank [llength $places] $net $bterm $places] }
                }
            }
        }
    }

    # Choose the places, pins with the fewest first, clear of other trunk stacks
    set stacks [dict create]
    set crowded 0
    foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
        lassign $pin rank count net term places
        set best {}
        set best_cost {}
        foreach place $places {
            lassign $place via x_pin y_pin x_track y_track cost
            if {[dict exists $::trunk_refused [$net getName] "$x_track $y_track"]} { incr cost 10000 }
            foreach other $chosen {
                lassign $other x y other_net
                if {$other_net eq $net || abs($y - $y_track) >= 3 * $pitch_y} { continue }
                if {abs($x - $x_track) < 2 * $pitch_x} { incr cost 1000000 }
            }
            if {$best_cost eq "" || $cost < $best_cost} {
                set best $place
                set best_cost $cost
            }
        }
        if {$best_cost >= 1000000} { incr crowded }
        lappend chosen [list [lindex $best 3] [lindex $best 4] $net]
        incr placed
        dict lappend stacks [$net getName] [list $term {*}[lrange $best 0 4]]
    }

    # Write the stacks as the first wires of each trunk net
    dict for {name points} $stacks {
        set net [$block findNet $name]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach point $points {
            lassign $point term via x_pin y_pin x_track y_track
            if {$via eq "port"} {
                $encoder newPath $metal3 ROUTED
                $encoder addPoint $x_track $y_track
                $encoder addBTerm $term
                $encoder addTechVia $via3
                continue
            }
            $encoder newPath $metal1 ROUTED
            $encoder addPoint $x_pin $y_pin
            $encoder addITerm $term
            $encoder addTechVia $via
            if {$y_track != $y_pin} { $encoder addPoint $x_pin $y_track }
            $encoder addTechVia $via2
            if {$x_track != $x_pin} { $encoder addPoint $x_track $y_track }
            $encoder addTechVia $via3
        }
        $encoder end

        # Keep the cut places for the check after routing
        set cuts {}
        foreach point $points {
            lassign $point term via x_pin y_pin x_track y_track
            lappend cuts [list $x_pin $y_pin $x_pin $y_track $x_track $y_track]
        }
        dict set ::trunk_stacks $name $cuts
    }
    puts "stack: $placed pin stacks on [dict size $stacks] trunk nets, $crowded without a clear place"
}

# Take the routed trunk nets' vias below Metal4 as their stacks
# A later session knows no stacks of its own, so the check after its
# routing holds each trunk net to the vias it had before.
proc note_trunk_stacks {} {
    set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
    set ::trunk_stacks [dict create]
    foreach net [clock_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set cuts {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set point {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
            } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint_ext] 0 1]
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                if {[[[$decoder getTechVia] getBottomLayer] getRoutingLevel] < $top_level} {
                    lappend cuts [list {*}$point {*}$point {*}$point]
                }
            }
        }
        dict set ::trunk_stacks [$net getName] $cuts
    }
    puts "stack: [dict size $::trunk_stacks] routed trunk nets noted with their stacks"
}

# List the trunk nets with a via below Metal4 off their own stacks, or a wire there
proc trunk_stack_faults {} {
    set block [ord::get_db_block]
    set top_level [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
    set step_limit [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set faults {}
    dict for {name cuts} $::trunk_stacks {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            lappend faults $name
            continue
        }
        set places [dict create]
        foreach cut $cuts {
            foreach {x y} $cut { dict set places "$x $y" 1 }
        }
        # A wire below Metal4 longer than a stack's step is a fault too
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set point {}
        set previous {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                set previous {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
                if {[llength $previous] && [[$decoder getLayer] getRoutingLevel] < $top_level
                    && abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1]) > $step_limit} {
                    lappend faults $name
                    break
                }
                set previous $point
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set bottom [[[$decoder getTechVia] getBottomLayer] getRoutingLevel]
                if {$bottom < $top_level && ![dict exists $places $point]} {
                    lappend faults $name
                    break
                }
            }
        }
    }
    return $faults
}

# Find where a wire's Metal3 or Metal4 segments meet one of some windows
proc wire_in_windows {wire windows} {
    set box [$wire getBBox]
    if {$box eq "" || $box eq "NULL"} { return {} }
    set near {}
    foreach window $windows {
        lassign $window x1 y1 x2 y2
        if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} { lappend near $window }
    }
    if {![llength $near]} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous {}
            continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} { continue }
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {![llength $previous]} { set previous $point }
        if {[[$decoder getLayer] getName] in {Metal3 Metal4}} {
            lassign $previous ax ay
            lassign $point bx by
            foreach window $near {
                lassign $window x1 y1 x2 y2
                if {max($ax, $bx) >= $x1 && min($ax, $bx) <= $x2 && max($ay, $by) >= $y1 && min($ay, $by) <= $y2} {
                    return $window
                }
            }
        }
        set previous $point
    }
    return {}
}

# Stack and route again the trunk nets that left their stacks
# The router moves a stack aside where the wire of a neighbouring trunk net
# passes too close. Such a net is unrouted with the other trunk nets of its
# cells and those whose stacks lie within four tracks of its own. Its pins
# choose their places first and away from the places that failed, and it is
# routed ahead of the others.
proc restack_trunks_in_detail {} {
    set block [ord::get_db_block]
    set pitch_x [expr {round($::env(TRACK_PITCH_X) * [$block getDbUnitsPerMicron])}]
    set pitch_y [expr {round($::env(TRACK_PITCH_Y) * [$block getDbUnitsPerMicron])}]
    for {set round 1} {$round <= 4} {incr round} {
        set faults [trunk_stack_faults]
        puts "stack: round $round, [llength $faults] trunk nets off their stacks: [lrange $faults 0 7]"
        if {![llength $faults]} { return }

        # Take up the faulty nets and their neighbours
        set tops {}
        foreach name $faults {
            foreach cut [dict get $::trunk_stacks $name] {
                lappend tops [lrange $cut 4 5]
                dict set ::trunk_refused $name [lrange $cut 4 5] 1
            }
        }
        set redo $faults
        foreach name $faults {
            foreach iterm [[$block findNet $name] getITerms] {
                foreach other [[$iterm getInst] getITerms] {
                    set net [$other getNet]
                    if {$net ne "NULL" && [dict exists $::trunk_stacks [$net getName]]} { lappend redo [$net getName] }
                }
            }
        }
        dict for {name cuts} $::trunk_stacks {
            foreach cut $cuts {
                lassign [lrange $cut 4 5] x y
                foreach top $tops {
                    lassign $top top_x top_y
                    if {abs($x - $top_x) < 4 * $pitch_x && abs($y - $top_y) < 4 * $pitch_y} { lappend redo $name }
                }
            }
        }
        foreach name [lsort -unique $redo] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            dict unset ::trunk_stacks $name
        }

        # Take up the signal wires on Metal3 and Metal4 beside the failed stacks
        # They hold the tracks that the stacks need, and they route again after
        # the trunk nets.
        set windows {}
        foreach top $tops {
            lassign $top x y
            lappend windows [list [expr {$x - 4 * $pitch_x}] [expr {$y - 3 * $pitch_y}] \
                                 [expr {$x + 4 * $pitch_x}] [expr {$y + 3 * $pitch_y}]]
        }
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "SIGNAL" || [dict exists $::trunk_stacks [$net getName]]} { continue }
            if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} { continue }
            if {![llength [wire_in_windows $wire $windows]]} { continue }
            odb::dbWire_destroy $wire
            incr cleared
        }
        stack_trunk_pins $faults
        route_nets_first $faults -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -or_seed $::env(ROUTE_SEED) -verbose 1
        puts "stack: round $round routed [llength [lsort -unique $redo]] trunk nets and $cleared signal nets again, [detailed_route_num_drvs] router violations"
    }
}

# List the places for a via centre between two bounds
# Each place pairs the centre with its track. Tracks start at the origin. A
# range without a track gives its middle and the nearest track.
proc track_places {low high pitch} {
    if {$low > $high} { return {} }
    set places {}
    for {set value [expr {(($low + $pitch - 1) / $pitch) * $pitch}]} {$value <= $high} {incr value $pitch} {
        lappend places [list $value $value]
    }
    if {![llength $places]} {
        set middle [expr {($low + $high) / 2}]
        lappend places [list $middle [expr {round(double($middle) / $pitch) * $pitch}]]
    }
    return $places
}

# Give the tapered trunk-layer paths of every ruled net the rule's width
# The router draws a ruled net at the default width wherever it passes over
# one of its pins, on Metal4 and Metal5 too. Those paths get the rule back,
# and the caller routes again to clear what the wider metal touches.
proc widen_trunk_tapers {layer_range} {
    set tech [ord::get_db_tech]
    lassign [split $layer_range -] low high
    set low [[$tech findLayer $low] getRoutingLevel]
    set high [[$tech findLayer $high] getRoutingLevel]
    set widened 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        set wire [$net getWire]
        if {$rule eq "NULL" || $wire eq "NULL"} { continue }

        # Read the wire as a list of encoder steps
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set steps {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch -- $op \
                $odb::dbWireDecoder_PATH { lappend steps [list path [$decoder getLayer] [$decoder getWireType]] } \
                $odb::dbWireDecoder_RULE { lappend steps [list rule [$decoder getRule]] } \
                $odb::dbWireDecoder_POINT { lappend steps [list point {*}[$decoder getPoint]] } \
                $odb::dbWireDecoder_POINT_EXT { lappend steps [list point {*}[$decoder getPoint_ext]] } \
                $odb::dbWireDecoder_TECH_VIA { lappend steps [list tech_via [$decoder getTechVia]] } \
                $odb::dbWireDecoder_VIA { lappend steps [list via [$decoder getVia]] } \
                $odb::dbWireDecoder_RECT { lappend steps [list rect {*}[$decoder getRect]] } \
                $odb::dbWireDecoder_ITERM { lappend steps [list iterm [$decoder getITerm]] } \
                $odb::dbWireDecoder_BTERM { lappend steps [list bterm [$decoder getBTerm]] } \
                default { error "widen: net [$net getName] has a wire step $op that is not rewritten" }
        }

        # Give each path its rule, the trunk layers' tapered ones included
        set changed 0
        for {set index 0} {$index < [llength $steps]} {incr index} {
            lassign [lindex $steps $index] kind layer type
            if {$kind ne "path"} { continue }
            lassign [lindex $steps [expr {$index + 1}]] next layer_rule
            if {$next eq "rule"} {
                lset steps $index [list path $layer $type $layer_rule]
            } elseif {[$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
                lset steps $index [list path $layer $type [$rule getLayerRule $layer]]
                incr changed
            }
        }
        if {!$changed} { continue }

        # Write the wire again from the steps
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach step $steps {
            set values [lrange $step 1 end]
            switch -- [lindex $step 0] {
                path { $encoder newPath {*}$values }
                point { $encoder addPoint {*}$values }
                tech_via { $encoder addTechVia {*}$values }
                via { $encoder addVia {*}$values }
                rect { $encoder addRect {*}$values }
                iterm { $encoder addITerm {*}$values }
                bterm { $encoder addBTerm {*}$values }
            }
        }
        $encoder end
        incr widened $changed
    }
    puts "widen: $widened tapered paths on $layer_range given the rule's width"
    return $widened
}

# Widen the tapered trunk paths and repair the route around them
# The wider metal can crowd a neighbour. The repair may taper a rerouted
# trunk again, so the widening is repeated until nothing is left of either.
proc widen_trunks_in_detail {} {
    for {set round 1} {$round <= 4} {incr round} {
        if {[widen_trunk_tapers $::env(TRUNK_LAYERS)] == 0} { return }
        detailed_route -check_only -output_drc $::stage_dir/drc.rpt
        set violations [detailed_route_num_drvs]
        puts "widen: round $round left $violations router violations"
        if {$violations == 0} { return }
        detailed_route -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -or_seed $::env(ROUTE_SEED) -verbose 1
    }
}

# Report setup and hold at both corners
proc report_corners {stage} {
    report_design_area
    foreach scene [sta::scenes] {
        puts [format "%s: %s corner setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage [$scene name] \
                  [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
                  [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
                  [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
                  [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
    puts [format "%s: %d slew, %d load and %d fanout violations, test ports included" $stage {*}[with_test_ports_free {
        list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
    }]]
    set file $::stage_dir/$stage.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -format end > $file
    report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $file
    report_checks -path_delay max -corner slow >> $file
    report_checks -path_delay min -corner slow >> $file
    report_checks -path_delay min -corner fast >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Return the arrival of the rising clock edge at a pin in ns
proc clock_edge_arrival {pin min_max} {
    sta::find_timing_cmd 0
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} { return "" }
    return [expr {[$path arrival] * 1e9}]
}

# Report latency and skew over every sink, SRAM clock pins included
# Late arrivals come from the slow corner and early ones from the fast
# corner, derates included.
proc report_clock_sinks {stage} {
    set file [open $::stage_dir/${stage}_clock.rpt w]
    foreach clock {core_clk link_clk} {
        set pins [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"]
        foreach {corner min_max} {slow max fast min} {
            set flops {}
            set macros {}
            set unclocked 0
            foreach pin $pins {
                set arrival [clock_edge_arrival $pin $min_max]
                if {$arrival eq ""} {
                    incr unclocked
                    continue
                }
                if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} {
                    lappend macros $arrival
                } else {
                    lappend flops $arrival
                }
            }
            set all [concat $flops $macros]
            set low [tcl::mathfunc::min {*}$all]
            set high [tcl::mathfunc::max {*}$all]
            set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            set line [format "%s: %s %s corner, %d sinks, insertion %.3f to %.3f ns, skew %.3f ns, flop mean %.3f ns" \
                          $stage $clock $corner [llength $all] $low $high [expr {$high - $low}] $mean]
            if {[llength $macros]} {
                set macro_low [tcl::mathfunc::min {*}$macros]
                set macro_high [tcl::mathfunc::max {*}$macros]
                append line [format ", SRAM pins %.3f to %.3f ns, largest lead on the flop mean %.3f ns" \
                                 $macro_low $macro_high [expr {$mean - $macro_low}]]
            }
            if {$unclocked} { append line ", $unclocked tied clock pins" }
            puts $line
            puts $file $line
        }
    }
    close $file
}

# Steps that a build adds to the stages
source flow/hooks.tcl
