# Hold paths of a layout

proc hold_trace_fail {message} {
    puts "hold_trace: FAIL $message"
    exit 1
}

proc hold_trace_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { hold_trace_fail "$name is not set" }
    return $default
}

proc hold_trace_ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

proc hold_trace_emit {args} { puts $::hold_trace_report [join $args \t] }

# Write the worst hold path through the selection at a corner
# The row holds slack, arrival, required time, the check, both clocks, the
# start point and the cells on the data path. The path report beside it
# gives the clock arrivals, the uncertainty and the reconvergence credit,
# which the timers do not hand out alike.
proc hold_trace_path {point kind corner name selection} {
    set end [lindex [find_timing_paths {*}$selection -path_delay min -scenes $corner] 0]
    if {$end eq ""} {
        hold_trace_emit $kind $point $corner $name none
        return
    }
    set start [get_property $end startpoint]
    set cells {}
    foreach pin [[$end path] pins] {
        if {![$pin is_top_level_port]} { lappend cells [get_full_name [$pin instance]] }
        if {$pin eq $start} { break }
    }
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    hold_trace_emit $kind $point $corner $name [hold_trace_ns [$end slack]] [hold_trace_ns [$end data_arrival_time]] \
        [hold_trace_ns [$end data_required_time]] [hold_trace_ns [$end margin]] \
        [expr {$launch_clock in {"" NULL} ? "" : [get_name $launch_clock]}] \
        [expr {$capture_clock in {"" NULL} ? "" : [get_name $capture_clock]}] \
        [get_full_name $start] [get_full_name [$end pin]] [join [lsort -unique $cells] " "]
    set handle [open $::hold_trace_paths a]
    puts $handle "hold_trace_path\t$kind\t$point\t$corner\t$name"
    close $handle
    report_checks {*}$selection -path_delay min -scenes $corner -format full_clock_expanded -digits 5 >> $::hold_trace_paths
}

# Write one point: worst slacks, listed endpoints, worst endpoints, every endpoint and hold cells
proc hold_trace_point {point corners output} {
    set ::hold_trace_report [open $output w]
    set ::hold_trace_paths [file rootname $output].paths
    close [open $::hold_trace_paths w]

    # Print the worst slacks of each corner, in the stage logs' form
    foreach corner $corners {
        set line [list $point: $corner corner]
        foreach side {max min} word {setup hold} {
            set slacks [lmap end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] { $end slack }]
            if {![llength $slacks]} { hold_trace_fail "$point: no $word path at the $corner corner" }
            lappend line [format "%s WNS %.3f ns" $word [expr {[tcl::mathfunc::min {*}$slacks] * 1e9}]]
        }
        puts [join $line " "]
    }

    # Time the listed endpoints
    if {[info exists ::env(HOLD_TRACE_ENDS)] && $::env(HOLD_TRACE_ENDS) ne ""} {
        set handle [open $::env(HOLD_TRACE_ENDS)]
        set names [lsearch -all -inline -not [split [read $handle] \n] {}]
        close $handle
        puts "hold_trace: $point, timing [llength $names] endpoints"
        foreach name $names {
            set pins [get_pins -quiet $name]
            if {![llength $pins]} { set pins [get_ports -quiet $name] }
            if {![llength $pins]} { hold_trace_fail "$point: no endpoint $name" }
            foreach corner $corners {
                hold_trace_path $point end $corner $name [list -to $pins]
            }
        }
    }

    # Time every endpoint, and report the worst ones in full
    set count [hold_trace_setting HOLD_TRACE_WORST 20]
    foreach corner $corners {
        set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 -endpoint_path_count 1]
        puts "hold_trace: $point, [llength $ends] hold endpoints at the $corner corner"
        if {[hold_trace_setting HOLD_TRACE_ALL 0]} {
            foreach end $ends {
                hold_trace_emit all $point $corner [get_full_name [$end pin]] [hold_trace_ns [$end slack]]
            }
        }
        set ranked [lsort -real -index 0 [lmap end $ends { list [$end slack] [$end pin] }]]
        foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
            set pin [lindex $entry 1]
            hold_trace_path $point worst $corner [get_full_name $pin] [list -to $pin]
        }
    }

    # Trace each hold cell to the worst hold path through it and its endpoints
    if {[hold_trace_setting HOLD_TRACE_CELLS 0]} {
        set cells [get_cells -quiet hold*]
        puts "hold_trace: $point, tracing [llength $cells] hold cells"
        set traced 0
        foreach cell $cells {
            set name [get_full_name $cell]
            set out [get_pins -of_objects $cell -filter "direction == output"]
            if {[llength $out] != 1} { hold_trace_fail "$point: hold cell $name has [llength $out] outputs" }
            set ends [get_fanout -from $out -endpoints_only -flat]
            hold_trace_emit cell $point [get_property $cell ref_name] $name [llength $ends] \
                [join [lsort [lmap pin $ends { get_full_name $pin }]] " "]
            foreach corner $corners {
                hold_trace_path $point through $corner $name [list -through $out]
            }
            if {[incr traced] % 200 == 0} { puts "hold_trace: $point, $traced cells traced" }
        }
        puts "hold_trace: $point, $traced hold cells traced"
    }

    hold_trace_emit done $point
    close $::hold_trace_report
    puts "hold_trace: wrote $output"
}

# Write points inside a stage that runs this script as its extra script
# A point is written after each hold repair, before the clock tree stage
# moves trunk cells off the grid, and at each of the stage's reports. No
# hook lies between a hold repair and the legalization after it, so the
# repair command is wrapped. A point is written before the report of the
# same name, because that report reads the constraints again.
if {[info exists ::env(HOLD_TRACE_IN_STAGE)]} {
    if {[info exists ::env(HOLD_TRACE_STAGE_TCL)] && $::env(HOLD_TRACE_STAGE_TCL) ne ""} {
        source $::env(HOLD_TRACE_STAGE_TCL)
    }
    set ::hold_trace_dir [hold_trace_setting HOLD_TRACE_DIR]
    set ::env(HOLD_TRACE_ALL) 1

    # The placement stage sources its extra script before the stage
    # procedures are defined, and has no hold repair: it is left alone.
    if {[info commands ::move_trunk_cells_off_grid] eq "" || [info commands ::report_corners] eq ""} {
        puts "hold_trace: no points in this stage, whose procedures are not defined yet"
        return
    }

    rename ::repair_timing ::hold_trace_repair_timing
    proc ::repair_timing {args} {
        set result [uplevel 1 [list ::hold_trace_repair_timing {*}$args]]
        if {"-hold" in $args} {
            set point [file tail $::stage_dir]_hold_repaired
            hold_trace_point $point {slow fast} $::hold_trace_dir/$point.tsv
        }
        return $result
    }

    rename ::move_trunk_cells_off_grid ::hold_trace_move_trunk_cells_off_grid
    proc ::move_trunk_cells_off_grid {} {
        estimate_parasitics -placement
        hold_trace_point cts_legalized {slow fast} $::hold_trace_dir/cts_legalized.tsv
        ::hold_trace_move_trunk_cells_off_grid
    }

    rename ::report_corners ::hold_trace_report_corners
    proc ::report_corners {stage} {
        if {$stage ne "cts_tree"} {
            hold_trace_point ${stage}_stage {slow fast} $::hold_trace_dir/${stage}_stage.tsv
        }
        ::hold_trace_report_corners $stage
    }
    return
}

# On a saved layout, in a session of its own
set point [hold_trace_setting HOLD_TRACE_POINT]
set setup [hold_trace_setting HOLD_TRACE_SETUP flow]
set parasitics [hold_trace_setting HOLD_TRACE_PARASITICS]
set output [hold_trace_setting HOLD_TRACE_OUT]
set ::stage_dir [file dirname $output]
set_thread_count [hold_trace_setting FLOW_THREADS 4]
source flow/common.tcl
puts "hold_trace: $point, $setup set-up, $parasitics parasitics"

# Read the layout
# The flow's set-up has both corners in one session, so the grade's
# derates are the aged slow ones at both. Sign-off's has one corner a
# session, its own Liberty files and the derates of that corner's role.
if {$setup eq "flow"} {
    set corners {slow fast}
    define_corners slow fast
    foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) $::env(SRAM_LEF)] { read_lef $lef }
    foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
} elseif {$setup eq "signoff"} {
    set corners [hold_trace_setting HOLD_TRACE_CORNER]
    set ::env(SIGNOFF_ROLE) $corners
    define_corners $corners
    foreach lef [hold_trace_setting HOLD_TRACE_LEFS] { read_lef $lef }
    foreach lib [hold_trace_setting HOLD_TRACE_LIBS] { read_liberty -corner $corners $lib }
} else {
    hold_trace_fail "set-up $setup is neither flow nor signoff"
}
if {[info exists ::env(HOLD_TRACE_DEF)] && $::env(HOLD_TRACE_DEF) ne ""} {
    read_def $::env(HOLD_TRACE_DEF)
} else {
    read_db [hold_trace_setting HOLD_TRACE_ODB]
}
source $::env(LAYER_RC)
set_stage_layers

# Read a SPEF file per corner, or one for all of them
proc read_corner_spefs {corners} {
    foreach corner $corners {
        set name HOLD_TRACE_SPEF_[string toupper $corner]
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            read_spef -corner $corner $::env($name)
        } else {
            read_spef [hold_trace_setting HOLD_TRACE_SPEF]
        }
    }
}

# Build the parasitics as the stage did
# The trunk nets' layers are not kept in the database, so they are held to
# the trunk layers again before the estimates, as the ECO stage does.
# Sign-off reads its SPEF files before and after the constraints, and the
# second read sets the net models that the port loads change.
proc hold_trunks {} {
    hold_trunk_layers [get_nets [lmap net [clock_trunk_nets] { $net getName }]] $::env(TRUNK_LAYERS)
}
switch -- $parasitics {
    placement {
        read_propagated_sdc
        hold_trunks
        estimate_parasitics -placement
    }
    global_routing {
        read_propagated_sdc
        hold_trunks
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    extraction {
        read_propagated_sdc
        hold_trunks
        use_extraction_rules $::env(RCX_RULES)
        extract_for_timing $::env(RCX_RULES)
    }
    spef {
        read_corner_spefs $corners
        read_propagated_sdc
        if {$setup eq "signoff"} {
            set_operating_conditions -analysis_type on_chip_variation
            read_corner_spefs $corners
        }
    }
    default { hold_trace_fail "parasitics $parasitics are not known" }
}

hold_trace_point $point $corners $output
