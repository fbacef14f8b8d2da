# Endpoints that the hold repair on the global routes pads, with their clocks
# and data paths
#
# The routing stage runs again from a build's clock tree database with this
# script as its extra script. Just before the stage's hold repair it writes
# every endpoint whose hold slack at either corner is under 0.3 ns, so that
# the endpoints of two layouts pair up beyond the repair's margin: its slack, start point, the clock arrival at the launching and the
# capturing register, the data path's delay, the cells on the data path and
# where start and end stand. After the repair it writes each inserted hold
# cell with the endpoints it feeds, then ends the stage, since the diagnosis
# needs no detailed routes.
#
# It also writes, for every clock gate and for the ungated tree, the gate's
# place and fast-corner clock arrival at its input and output, and the least,
# mean and greatest arrival at the register clock pins behind it.
#
# Settings: HOLD_SPREAD_OUT (table), HOLD_SPREAD_GATES (gate table),
# HOLD_SPREAD_STAGE_TCL (the build's own extra script, sourced first).

proc hold_spread_fail {message} {
    puts "hold_spread: FAIL $message"
    exit 1
}

if {![info exists ::env(HOLD_SPREAD_OUT)] || $::env(HOLD_SPREAD_OUT) eq ""} { hold_spread_fail "HOLD_SPREAD_OUT is not set" }
if {[info exists ::env(HOLD_SPREAD_STAGE_TCL)] && $::env(HOLD_SPREAD_STAGE_TCL) ne ""} {
    source $::env(HOLD_SPREAD_STAGE_TCL)
}

# Endpoints up to this slack are written, so that the two layouts' endpoints pair up
set ::hold_spread_reach 0.3

proc hold_spread_ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Centre of a pin's instance, or of a port, in microns
proc hold_spread_place {pin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        set box [$bterm getBBox]
    } else {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} { return {- -} }
        set box [$inst getBBox]
    }
    return [list [format %.1f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
                 [format %.1f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# Net on the clock pin of a register pin's instance
proc hold_spread_clock_net {pin} {
    if {[$pin is_top_level_port]} { return - }
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL"} { return - }
    foreach name {CLK A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
    }
    return -
}

proc hold_spread_write {point handle margin} {
    set rows 0
    foreach corner {slow fast} {
        set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000000 -endpoint_path_count 1 \
                      -slack_max $::hold_spread_reach]
        set under [llength [lsearch -all -inline -not [lmap end $ends { expr {[$end slack] < $margin * 1e-9} }] 0]]
        puts "hold_spread: $point, $under endpoints under $margin ns at the $corner corner, [llength $ends] under $::hold_spread_reach ns written"
        foreach end $ends {
            set start [get_property $end startpoint]
            set pins [[$end path] pins]
            set cells {}
            set index 0
            foreach pin $pins {
                if {![$pin is_top_level_port]} { lappend cells [get_property [$pin instance] ref_name] }
                incr index
                if {$pin eq $start} { break }
            }
            # The launch clock arrives at the pin before the start point on
            # the path, the register's clock pin; a port launches at zero.
            set launch 0.0
            if {![$start is_top_level_port] && $index < [llength $pins]} {
                set clock_pin [lindex $pins $index]
                set launch [expr {[get_property $clock_pin arrival_min_rise] * 1e-9}]
            }
            set capture [$end target_clk_delay]
            set arrival [$end data_arrival_time]
            set endpin [$end pin]
            puts $handle [join [list $point $corner [get_full_name $endpin] [hold_spread_ns [$end slack]] \
                [get_full_name $start] [hold_spread_ns $launch] [hold_spread_ns $capture] \
                [hold_spread_ns [expr {$arrival - $launch}]] [hold_spread_ns [$end margin]] \
                [hold_spread_clock_net $start] [hold_spread_clock_net $endpin] \
                {*}[hold_spread_place $start] {*}[hold_spread_place $endpin] \
                [expr {[llength $cells] - 1}] [join [lreverse $cells] ,]] \t]
            incr rows
        }
    }
    return $rows
}

# The clock gate or port at the top of a register's clock branch
proc hold_spread_gate_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return - }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} { return [$inst getName] }
        if {![regexp {_(buf|inv)_} $master]} { return - }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return - }
    }
    return -
}

proc hold_spread_arrival {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { return - }
    return [format %.4f [get_property $pin arrival_min_rise]]
}

proc hold_spread_gates {file} {
    set handle [open $file w]
    puts $handle "# Generated by scripts/hold_spread.tcl, stage [file tail $::stage_dir], fast-corner clock arrivals in ns"
    puts $handle [join {gate registers gate_in gate_out least mean greatest gate_x gate_y centre_x centre_y} \t]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { continue }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
        dict lappend groups [hold_spread_gate_of [$iterm getNet]] $inst
    }
    foreach gate [lsort [dict keys $groups]] {
        set insts [dict get $groups $gate]
        set arrivals [lmap inst $insts { get_property [get_pins [$inst getName]/CLK] arrival_min_rise }]
        set cx [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 0 }]] / double([llength $insts]) / $dbu}]
        set cy [expr {[tcl::mathop::+ {*}[lmap inst $insts { lindex [$inst getLocation] 1 }]] / double([llength $insts]) / $dbu}]
        set gate_inst [$block findInst $gate]
        lassign {- - - -} gin gout gx gy
        if {$gate_inst ne "NULL"} {
            set gin [hold_spread_arrival $gate/CLK]
            set gout [hold_spread_arrival $gate/GCLK]
            lassign [$gate_inst getLocation] x y
            set gx [format %.1f [expr {$x / double($dbu)}]]
            set gy [format %.1f [expr {$y / double($dbu)}]]
        }
        puts $handle [join [list $gate [llength $insts] $gin $gout [format %.4f [tcl::mathfunc::min {*}$arrivals]] \
            [format %.4f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]] \
            [format %.4f [tcl::mathfunc::max {*}$arrivals]] $gx $gy [format %.1f $cx] [format %.1f $cy]] \t]
    }
    close $handle
    puts "hold_spread: [dict size $groups] clock branches written to $file"
}

rename ::repair_timing ::hold_spread_repair_timing
proc ::repair_timing {args} {
    if {"-hold" ni $args} { return [uplevel 1 [list ::hold_spread_repair_timing {*}$args]] }
    set margin $::env(HOLD_MARGIN)
    set handle [open $::env(HOLD_SPREAD_OUT) w]
    puts $handle "# Generated by scripts/hold_spread.tcl from [file tail [pwd]], stage [file tail $::stage_dir]"
    puts $handle [join {point corner endpoint slack startpoint launch_clock capture_clock data_delay check \
                        launch_clock_net capture_clock_net start_x start_y end_x end_y data_cells cells} \t]
    set before [hold_spread_write before_repair $handle $margin]
    if {[info exists ::env(HOLD_SPREAD_GATES)] && $::env(HOLD_SPREAD_GATES) ne ""} { hold_spread_gates $::env(HOLD_SPREAD_GATES) }
    set existing [dict create]
    foreach cell [get_cells -quiet *] { dict set existing [get_full_name $cell] 1 }
    set result [uplevel 1 [list ::hold_spread_repair_timing {*}$args]]
    set added 0
    foreach cell [get_cells -quiet *] {
        set name [get_full_name $cell]
        if {[dict exists $existing $name]} { continue }
        set out [get_pins -of_objects $cell -filter "direction == output"]
        set ends [get_fanout -from $out -endpoints_only -flat]
        puts $handle [join [list hold_cell - $name [get_property $cell ref_name] \
            [join [lsort [lmap pin $ends { get_full_name $pin }]] " "]] \t]
        incr added
    }
    close $handle
    puts "hold_spread: $before endpoint rows before the repair, $added cells added by it, wrote $::env(HOLD_SPREAD_OUT)"
    exit 0
}
