# Shared stage set-up and reports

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

# Pick the trunk nets: clock nets whose loads are all tree buffers or inverters
# Antenna diodes are no loads of the tree.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [clock_network_nets] {
        set trunk 1
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set master [[[$iterm getInst] getMaster] getName]
            if {$master eq $::env(ANTENNA_DIODE)} { continue }
            incr loads
            if {![regexp {^sg13g2_(buf|inv)_} $master]} {
                set trunk 0
                break
            }
        }
        if {$trunk && $loads} { lappend trunks $net }
    }
    return $trunks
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
