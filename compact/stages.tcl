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

proc hook_eco_recover {} {
    sram_input_report eco_before_recovery
    recover_area eco
    sram_input_report eco_recovered
}
