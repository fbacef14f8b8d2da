# Setup paths into the SRAM inputs by source

# List an SRAM's timed input pins, its clock pins aside
proc sram_input_pins {sram} {
    set pins {}
    foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend pins $pin }
    }
    return $pins
}

# Worst setup path into a bank's SRAM inputs from each source, with the lead
# The write source is the pipeline's write stage, which the RTL's comments
# call wr_q and whose flops are named write_valid, write_addr and
# write_data. The allowance is the slack the path would have without the
# lead, with the SRAM clock at its rd_q flops' mean arrival.
proc sram_input_report {stage {banks {0 1 2 3 4 5 6 7}}} {
    set file_name $::stage_dir/${stage}_sram_inputs.rpt
    file delete $file_name
    if {![llength $banks]} { error "sram_inputs: $stage, no bank named" }
    set registers [all_registers -cells]
    set inputs [all_inputs -no_clocks]
    set lines {}
    set least {}
    foreach bank $banks {
        # Find the bank's SRAM and its timed inputs
        set sram [get_cells -quiet "g_bank\\\[$bank\\\].u_pipeline.u_sram.u_macro"]
        if {[llength $sram] != 1} { error "sram_inputs: $stage, bank $bank has no SRAM g_bank\[$bank\].u_pipeline.u_sram.u_macro" }
        set ends [sram_input_pins $sram]

        # Take the lead from the mean rd_q clock arrival
        set flops [grade_cells "^g_bank\\\[$bank\\\]\\.u_pipeline\\.rd_q\\\[\\d+\\\]"]
        if {![llength $flops]} { error "sram_inputs: $stage, bank $bank has no rd_q flops" }
        set arrivals {}
        foreach flop $flops {
            set arrival [clock_edge_arrival [get_pins -of_objects $flop -filter "is_clock"] max]
            if {$arrival eq ""} { error "sram_inputs: $stage, [get_full_name $flop] has no clock arrival" }
            lappend arrivals $arrival
        }
        set clock [clock_edge_arrival [get_pins -of_objects $sram -filter "name == A_CLK"] max]
        if {$clock eq ""} { error "sram_inputs: $stage, bank $bank SRAM clock A_CLK has no arrival" }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set lead [expr {$mean - $clock}]
        lappend lines [format "%s: sram_inputs bank %d SRAM clock %.3f ns, rd_q mean %.3f ns over %d flops, lead %.3f ns" \
                           $stage $bank $clock $mean [llength $flops] $lead]
        puts [lindex $lines end]

        # Sort the start points into the sources
        set sources [dict create queue {} write {} engine {} mem_test {} other $inputs]
        foreach cell $registers {
            set name [get_full_name $cell]
            if {[regexp "^g_bank\\\[$bank\\\]\\.u_queue\\." $name]} {
                dict lappend sources queue $cell
            } elseif {[regexp "^g_bank\\\[$bank\\\]\\.u_pipeline\\.write_" $name]} {
                dict lappend sources write $cell
            } elseif {[regexp {^u_engine\.} $name]} {
                dict lappend sources engine $cell
            } elseif {[regexp {^u_mem_test\.} $name]} {
                dict lappend sources mem_test $cell
            } else {
                dict lappend sources other $cell
            }
        }

        # Report the worst path of each source
        set bank_least {}
        dict for {source starts} $sources {
            set end ""
            if {[llength $starts]} { set end [grade_worst -from $starts -to $ends] }
            if {$end eq ""} {
                lappend lines [format "%s: sram_inputs bank %d %-8s no path" $stage $bank $source]
                puts [lindex $lines end]
                continue
            }
            set slack [grade_ns [$end slack]]
            set allowance [expr {$slack + $lead}]
            set pin [get_full_name [$end pin]]
            set start [get_full_name [get_property $end startpoint]]
            lappend lines [format "%s: sram_inputs bank %d %-8s slack %7s ns lead %.3f ns allowance %.3f ns at %s from %s" \
                               $stage $bank $source $slack $lead $allowance $pin $start]
            puts [lindex $lines end]
            if {$bank_least eq "" || $allowance < [lindex $bank_least 0]} {
                set bank_least [list $allowance $bank $source $pin $start]
            }
        }
        if {$bank_least eq ""} { error "sram_inputs: $stage, bank $bank has no setup path into its SRAM inputs" }
        lappend lines [format "%s: sram_inputs bank %d least allowance %.3f ns from %s" \
                           $stage $bank [lindex $bank_least 0] [lindex $bank_least 2]]
        puts [lindex $lines end]
        if {$least eq "" || [lindex $bank_least 0] < [lindex $least 0]} { set least $bank_least }
    }
    lappend lines [format "%s: sram_inputs least allowance %.3f ns, bank %d %s at %s from %s" $stage {*}$least]
    puts [lindex $lines end]

    # Write the report
    set file [open $file_name w]
    puts $file [join $lines \n]
    close $file
}
