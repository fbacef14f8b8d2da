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
}
