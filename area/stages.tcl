# Release 1.3 steps at the stages' hook points

source grade125/stages.tcl
source flow/reset_tree.tcl

# Cells that the recovery leaves alone, by the name their step gave them
# Design repair fixes slew, load and fan-out, which slack does not measure,
# so its cells are kept from a recovery by slack. Hold cells are kept so
# that hold is not taken back, and the clock tree and ties are not logic.
set ::recovery_kept_prefixes {fanout load_slew wire input output hold reset_tree sram_lead clkbuf clkload tie_cell sram_tie ANTENNA}

proc recovery_kind {name} {
    set leaf [lindex [split $name .] end]
    if {[regexp {^([A-Za-z_]+?)_?\d+$} $leaf -> prefix]} { return $prefix }
    return synthesis
}

# Give spare setup slack back as area, above a guard
# Paths under RECOVERY_SETUP_GUARD are not touched. The stage's own hold and
# limit repairs run after this step.
proc recover_area {stage} {
    set block [ord::get_db_block]
    set kept {}
    set before [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} { continue }
        set name [$inst getName]
        dict set before $name [list [$master getName] [expr {[$master getWidth] * [$master getHeight]}]]
        if {[$inst isDoNotTouch]} { continue }
        set kind [recovery_kind $name]
        foreach prefix $::recovery_kept_prefixes {
            if {[string match ${prefix}* $kind] || [string match ${prefix}* [lindex [split $name .] end]]} {
                $inst setDoNotTouch 1
                lappend kept $inst
                break
            }
        }
        if {[regexp {^sg13g2_dlygate} [$master getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend kept $inst
        }
    }
    puts "recovery: $stage, [llength $kept] design repair, port, hold, tree and tie cells kept"

    # Keep every cell on a path under the guard
    set guarded 0
    set ends [find_timing_paths -path_delay max -corner slow -slack_max $::env(RECOVERY_SETUP_GUARD) \
                  -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} { continue }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} { continue }
            $inst setDoNotTouch 1
            lappend kept $inst
            incr guarded
        }
    }
    puts "recovery: $stage, [llength $ends] ends under the $::env(RECOVERY_SETUP_GUARD) ns guard, $guarded more cells kept on their paths"

    repair_timing -recover_power $::env(RECOVERY_PERCENT) -max_utilization $::env(MAX_UTILIZATION)
    foreach inst $kept { $inst setDoNotTouch 0 }

    # Report what went and what changed size, by kind
    set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set removed [dict create]
    set resized [dict create]
    set area_change 0.0
    dict for {name entry} $before {
        lassign $entry master area
        set inst [$block findInst $name]
        set kind [recovery_kind $name]
        if {$inst eq "NULL"} {
            dict incr removed $kind
            set area_change [expr {$area_change - $area / $dbu2}]
        } elseif {[[$inst getMaster] getName] ne $master} {
            dict incr resized $kind
            set now [$inst getMaster]
            set area_change [expr {$area_change + ([$now getWidth] * [$now getHeight] - $area) / $dbu2}]
        }
    }
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
            incr added
            set master [$inst getMaster]
            set area_change [expr {$area_change + [$master getWidth] * [$master getHeight] / $dbu2}]
        }
    }
    puts "recovery: $stage removed [tcl::mathop::+ 0 {*}[dict values $removed]] cells: $removed"
    puts "recovery: $stage resized [tcl::mathop::+ 0 {*}[dict values $resized]] cells: $resized"
    puts [format "recovery: %s added %d cells, cell area change %.1f um2" $stage $added $area_change]
    puts [format "recovery: %s setup WNS %.3f ns at the slow corner, %d slew, load and fanout violations" \
              $stage [sta::worst_slack -max] [limit_violations]]
}

# Build the reset release and scan enable trees once the chains are stitched
# The timed placement then moves their buffers with the rest, and neither
# its repairs nor the later ones rebuild them.
proc hook_place_stitched {} {
    estimate_parasitics -placement
    build_reset_tree
    build_scan_enable_tree
}

# Bring rd_q flops that placement drew away back beside their SRAM
# The read from the SRAM into rd_q is the closest path to the period, and a
# flop drawn towards its far loads lengthens it by the whole wire. Such a
# flop goes to the middle of its bank's other rd_q flops, and detailed
# placement finds it a legal site there.
proc hook_place_global {} {
    set block [ord::get_db_block]
    set limit [expr {round($::env(READ_FLOP_REACH) * [$block getDbUnitsPerMicron])}]
    set moved 0
    for {set bank 0} {$bank < 8} {incr bank} {
        set near {}
        set far {}
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            if {![string match "g_bank\\\[$bank\\\].u_pipeline.rd_q\\\[*" $name]} { continue }
            set data [[$inst findITerm D] getNet]
            set pin ""
            foreach iterm [$data getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
            }
            if {$pin eq ""} { continue }
            lassign [$pin getAvgXY] found pin_x pin_y
            lassign [$inst getLocation] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $limit} { lappend far $inst } else { lappend near [list $x $y] }
        }
        if {![llength $far] || ![llength $near]} { continue }
        set x [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 0 }]] / [llength $near]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 1 }]] / [llength $near]}]
        foreach inst $far {
            puts "read_flops: [$inst getName] moved beside its SRAM"
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "read_flops: $moved rd_q flops moved beside their SRAMs"

    # Size the planned trees again on the timed placement
    resize_buffer_tree reset_tree [expr {min(0.5, 1.0 - $::env(SLEW_MARGIN) / 100.0)}] [expr {min(0.1, 1.0 - $::env(CAP_MARGIN) / 100.0)}]
    unset_case_analysis [get_ports scan_en]
    resize_buffer_tree scan_enable_tree 0.6 0.6
    set_case_analysis 0 [get_ports scan_en]
}

proc hook_place_start {} {
    if {[info exists ::env(SPEND_SLACK)] && $::env(SPEND_SLACK)} { spend_slack_on_area }
}

proc hook_cts_recover {} {
    grade_report cts_before_recovery
    recover_area cts
    grade_report cts_recovered
}

proc hook_eco_recover {} {
    recover_area eco
}
