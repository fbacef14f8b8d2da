# Release 1.4 steps at the stages' hook points

source area/stages.tcl
source compact/sram_inputs.tcl

# Keep the paths into the SRAM inputs from the area recovery
# These paths already pay the SRAM lead out of their slack, so they get a
# guard of their own, RECOVERY_SRAM_INPUT_GUARD. Only the cells kept here are
# released after, and cells that were kept before stay so.
rename recover_area area_recover_area

proc recover_area {stage} {
    if {![info exists ::env(RECOVERY_SRAM_INPUT_GUARD)] || $::env(RECOVERY_SRAM_INPUT_GUARD) eq ""} {
        return [area_recover_area $stage]
    }
    set guard $::env(RECOVERY_SRAM_INPUT_GUARD)
    set block [ord::get_db_block]

    # Find every path under the guard into an SRAM input, not only each end's worst
    set ends {}
    foreach sram [grade_cells {\.u_sram\.u_macro$}] { lappend ends {*}[sram_input_pins $sram] }
    if {![llength $ends]} { error "recovery: $stage, no SRAM input pins found" }
    set paths [find_timing_paths -path_delay max -corner slow -to $ends -slack_max $guard \
                   -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]

    # Keep their cells
    set guarded [dict create]
    set kept {}
    foreach path $paths {
        dict set guarded [get_full_name [$path pin]] 1
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} { continue }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} { continue }
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    puts "recovery: $stage, [dict size $guarded] SRAM input ends on [llength $paths] paths under the $guard ns guard, [llength $kept] cells kept on them"

    try {
        area_recover_area $stage
    } finally {
        foreach inst $kept { $inst setDoNotTouch 0 }
        puts "recovery: $stage, [llength $kept] cells kept for the SRAM inputs released"
    }
}

# Report the SRAM inputs before and after each recovery
proc hook_cts_recover {} {
    grade_report cts_before_recovery
    sram_input_report cts_before_recovery
    recover_area cts
    grade_report cts_recovered
    sram_input_report cts_recovered
}

# Repair hold into the SRAM inputs to a margin of their own in the ECO
# The SRAM inputs of the westmost pair lose up to 0.046 ns of hold between
# the ECO's extraction and sign-off, more than the stage's margin covers.
# Their clock pins take a larger hold uncertainty for the repair alone, so
# that only those paths are repaired further.
proc sram_clock_pins {} {
    set pins {}
    foreach sram [grade_cells {\.u_sram\.u_macro$}] {
        lappend pins {*}[get_pins -of_objects $sram -filter "is_clock"]
    }
    if {![llength $pins]} { error "eco: no SRAM clock pins found" }
    return $pins
}

proc hook_eco_recover {} {
    sram_input_report eco_before_recovery
    recover_area eco
    sram_input_report eco_recovered
    if {[info exists ::env(ECO_SRAM_HOLD_UNCERTAINTY)] && $::env(ECO_SRAM_HOLD_UNCERTAINTY) ne ""} {
        set_clock_uncertainty -hold $::env(ECO_SRAM_HOLD_UNCERTAINTY) [sram_clock_pins]
        puts [format "eco: hold uncertainty %.3f ns at the %d SRAM clock pins for the hold repair, hold WNS %.3f ns" \
                  $::env(ECO_SRAM_HOLD_UNCERTAINTY) [llength [sram_clock_pins]] [sta::worst_slack -min]]
    }
}

# Give the SRAM clock pins the constraints' uncertainty again once routed
rename hook_eco_trunks grade_hook_eco_trunks

proc hook_eco_trunks {} {
    if {[info exists ::env(ECO_SRAM_HOLD_UNCERTAINTY)] && $::env(ECO_SRAM_HOLD_UNCERTAINTY) ne ""} {
        unset_clock_uncertainty -hold [sram_clock_pins]
        puts [format "eco: SRAM clock pins back to the constraints' hold uncertainty, hold WNS %.3f ns" [sta::worst_slack -min]]
    }
    grade_hook_eco_trunks
    guard_pads_at_tapers
}

# Read the router's spacing violations between a ruled trunk net and a supply net
proc trunk_supply_violations {report} {
    set block [ord::get_db_block]
    set found {}
    set names {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[regexp {srcs:(.*)$} $line -> sources]} {
            set names [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            set trunk ""
            set supply ""
            foreach name $names {
                set net [$block findNet $name]
                if {$net eq "NULL"} { continue }
                if {[$net getSigType] in {POWER GROUND}} {
                    set supply $name
                } elseif {[$net getNonDefaultRule] ne "NULL"} {
                    set trunk $name
                }
            }
            if {$trunk ne "" && $supply ne ""} { lappend found [list $trunk $supply $x1 $y1 $x2 $y2 $layer] }
            set names {}
        }
    }
    close $handle
    return $found
}

# List the supply shapes on the trunk layers that meet a window, clipped to it
# Each item is a layer and a box in database units. Via pads count by their
# layer's box.
proc supply_shapes_in_window {window layers} {
    set block [ord::get_db_block]
    lassign $window wx1 wy1 wx2 wy2
    set shapes {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < $wx1 || [$box xMin] > $wx2 || [$box yMax] < $wy1 || [$box yMin] > $wy2} { continue }
                set pieces {}
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} { set via [$box getTechVia] }
                    lassign [$box getViaXY] vx vy
                    foreach piece [$via getBoxes] {
                        set layer [$piece getTechLayer]
                        if {$layer eq "NULL"} { continue }
                        lappend pieces [list $layer [expr {[$piece xMin] + $vx}] [expr {[$piece yMin] + $vy}] \
                                            [expr {[$piece xMax] + $vx}] [expr {[$piece yMax] + $vy}]]
                    }
                } else {
                    lappend pieces [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                foreach piece $pieces {
                    lassign $piece layer x1 y1 x2 y2
                    if {[$layer getName] ni $layers} { continue }
                    if {$x2 < $wx1 || $x1 > $wx2 || $y2 < $wy1 || $y1 > $wy2} { continue }
                    lappend shapes [list $layer [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}] \
                                        [expr {min($x2, $wx2)}] [expr {min($y2, $wy2)}]]
                }
            }
        }
    }
    return $shapes
}

# Route the trunk again where the router narrows it beside the power grid
# The ECO widens every narrowed trunk piece to the rule's width. Where such
# a piece passes a TopMetal1 strap's via column on the track next to its
# Metal4 or Metal5 pads, the widened piece breaks the spacing to the pad,
# and the router narrows it again. Around each such place the supply shapes
# on the trunk layers get routing obstructions TRUNK_PAD_GUARD wider than
# themselves, which leave the track next to a pad to no wire, while a trunk
# at its full width and spacing still fits on the track after. The router
# then routes the place again, and the obstructions are removed.
proc guard_pads_at_tapers {} {
    if {![info exists ::env(TRUNK_PAD_GUARD)] || $::env(TRUNK_PAD_GUARD) eq ""} { return }
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set guard [expr {round($::env(TRUNK_PAD_GUARD) * $dbu)}]
    set reach [expr {round($::env(TRUNK_PAD_WINDOW) * $dbu)}]
    lassign [split $::env(TRUNK_LAYERS) -] low high
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] >= [[$tech findLayer $low] getRoutingLevel] &&
            [$layer getRoutingLevel] <= [[$tech findLayer $high] getRoutingLevel] && [$layer getType] eq "ROUTING"} {
            lappend layers [$layer getName]
        }
    }
    set guards [dict create]
    for {set round 1} {$round <= 3} {incr round} {
        if {[widen_trunk_tapers $::env(TRUNK_LAYERS)] == 0} { break }
        detailed_route -check_only -output_drc $::stage_dir/taper_drc.rpt
        set violations [trunk_supply_violations $::stage_dir/taper_drc.rpt]
        puts "guard: round $round, [detailed_route_num_drvs] router violations with the tapers widened, [llength $violations] between a trunk and a supply net"
        foreach violation $violations {
            lassign $violation trunk supply x1 y1 x2 y2 layer
            set window [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
                            [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
            set added 0
            foreach shape [supply_shapes_in_window $window $layers] {
                lassign $shape shape_layer sx1 sy1 sx2 sy2
                set key [list [$shape_layer getName] $sx1 $sy1 $sx2 $sy2]
                if {[dict exists $guards $key]} { continue }
                dict set guards $key [odb::dbObstruction_create $block $shape_layer [expr {$sx1 - $guard}] [expr {$sy1 - $guard}] \
                                          [expr {$sx2 + $guard}] [expr {$sy2 + $guard}]]
                incr added
            }
            puts [format "guard: %s beside %s at %.2f, %.2f um on %s, %d supply shapes guarded" $trunk $supply $x1 $y1 $layer $added]
        }
        if {[detailed_route_num_drvs] == 0} { break }
        detailed_route -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -or_seed $::env(ROUTE_SEED) -verbose 1
        puts "guard: round $round routed again, [detailed_route_num_drvs] router violations"
    }
    dict for {key obstruction} $guards { odb::dbObstruction_destroy $obstruction }
    set left [widen_trunk_tapers $::env(TRUNK_LAYERS)]
    detailed_route -check_only -output_drc $::stage_dir/drc.rpt
    puts "guard: [dict size $guards] guards removed, $left tapered trunk paths widened, [detailed_route_num_drvs] router violations"
    if {[detailed_route_num_drvs] > 0} {
        detailed_route -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
            -or_seed $::env(ROUTE_SEED) -verbose 1
        puts "guard: routed again without the guards, [detailed_route_num_drvs] router violations"
    }
}
