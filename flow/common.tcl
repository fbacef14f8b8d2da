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
# Clock nets that reach no register or macro clock pin are the trunk nets,
# and keep to Metal4 and Metal5. Leaf nets take the signal layers.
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

# Pick the trunk nets: clock nets that drive a tree buffer or inverter
# A net whose loads are only flops, SRAM clock pins and clock gates belongs
# to the last buffer level and routes freely. Antenna diodes are no loads.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                lappend trunks $net
                break
            }
        }
    }
    return $trunks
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
