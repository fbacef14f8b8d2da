# Slack by path group and the SRAM read clocks of the grade's stages

proc grade_ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc grade_cells {pattern} {
    set found {}
    foreach cell [get_cells -hierarchical *] {
        if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

# Worst setup path of a group at the slow corner, or a note that it has none
proc grade_worst {args} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} { return "" }
    return [lindex $ends 0]
}

proc grade_report {stage} {
    set srams [grade_cells {\.u_sram\.u_macro$}]
    set read_q [grade_cells {^g_bank\[\d+\]\.u_pipeline\.rd_q\[\d+\]}]
    set write_q [grade_cells {^g_bank\[\d+\]\.u_pipeline\.write_data\[\d+\]}]
    set crossbar [grade_cells {^u_crossbar\.}]
    set entries [grade_cells {^g_bank\[\d+\]\.u_queue\.g_entry\[\d+\]\.}]
    set pipe [grade_cells {^u_engine\.u_pipe_divider\.}]
    set seq [grade_cells {^u_engine\.u_seq_divider\.}]
    set lines {}
    foreach {key from to} [list \
        sram_read $srams $read_q \
        forwarding {} $write_q \
        crossbar_grant $crossbar $entries \
        pipe_divider {} $pipe \
        seq_divider {} $seq \
        sram_inputs {} $srams] {
        set selection [list -to $to]
        if {[llength $from]} { lappend selection -from $from }
        set end [grade_worst {*}$selection]
        if {$end eq ""} {
            lappend lines [format "%s: group %-14s no path" $stage $key]
            continue
        }
        lappend lines [format "%s: group %-14s worst %7s ns at %s from %s" $stage $key [grade_ns [$end slack]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]
    }
    set end [grade_worst]
    lappend lines [format "%s: group %-14s worst %7s ns at %s from %s" $stage all [grade_ns [$end slack]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]]

    # Each bank's read: the SRAM clock's launch arrival against its rd_q
    # flops' capture arrival, both derated, at the slow corner
    for {set bank 0} {$bank < 8} {incr bank} {
        set sram [get_cells "g_bank\\\[$bank\\\].u_pipeline.u_sram.u_macro"]
        set flops [grade_cells "^g_bank\\\[$bank\\\]\\.u_pipeline\\.rd_q\\\[\\d+\\\]"]
        set end [grade_worst -from $sram -to $flops]
        if {$end eq ""} { continue }
        set arrivals {}
        foreach flop $flops {
            lappend arrivals [clock_edge_arrival [get_pins -of_objects $flop -filter "is_clock"] max]
        }
        set pin [clock_edge_arrival [get_pins -of_objects $sram -filter "name == A_CLK"] max]
        lappend lines [format "%s: read bank %d slack %s ns, SRAM clock %.3f ns, rd_q %.3f to %.3f ns, lead %.3f to %.3f ns, capture %s ns" \
            $stage $bank [grade_ns [$end slack]] $pin [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [expr {[tcl::mathfunc::min {*}$arrivals] - $pin}] [expr {[tcl::mathfunc::max {*}$arrivals] - $pin}] [grade_ns [$end target_clk_delay]]]
    }
    set file [open $::stage_dir/${stage}_groups.rpt w]
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file
}
