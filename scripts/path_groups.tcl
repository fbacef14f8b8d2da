# Worst slack by path group

proc fail {message} {
    puts "path_groups: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

# Sign-off run, mode and corner of this session
set run [setting PATH_GROUPS_RUN]
set mode [setting PATH_GROUPS_MODE]
set corner [setting PATH_GROUPS_CORNER]
set role [setting PATH_GROUPS_ROLE]
set sdc [setting PATH_GROUPS_SDC]
set top [setting PATH_GROUPS_TOP flim_engine]
set netlist [setting PATH_GROUPS_NETLIST $run/layout/final.v]
set spef [setting PATH_GROUPS_SPEF $run/parasitics/$corner.spef]
set reports [setting PATH_GROUPS_REPORTS none]
set output [setting PATH_GROUPS_OUT]
puts "path_groups: $mode $corner from $run"

# Read the views, the netlist and the parasitics
foreach file [concat [setting PATH_GROUPS_LEFS] [setting PATH_GROUPS_LIBS] [list $netlist $spef $sdc]] {
    if {![file readable $file]} { fail "$mode $corner: no file $file" }
}
foreach lef [setting PATH_GROUPS_LEFS] { read_lef $lef }
foreach lib [setting PATH_GROUPS_LIBS] { read_liberty $lib }
read_verilog $netlist
link_design $top
read_spef $spef

# Read the mode's constraints as sign-off does, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again. The SDC asks for clock arrivals before it sets
# the port loads, and the timer keeps the older net models until then.
read_spef $spef

set report [open $output w]
proc emit {args} { puts $::report [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc name {object} { get_full_name $object }

proc paths {side count args} {
    find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args
}

proc start_name {end} {
    set start [get_property $end startpoint]
    if {[$start is_top_level_port]} { return [name $start] }
    return [name [$start instance]]
}

proc end_name {end} { name [$end pin] }

# Worst setup and hold of the whole mode, as sign-off figures them
foreach {side word} {max setup min hold} {
    set worst [lindex [paths $side 1] 0]
    if {$worst eq ""} { fail "$mode $corner: no $word path" }
    emit worst $word [ns [$worst slack]] [end_name $worst] [start_name $worst]
    puts "path_groups: $mode $corner worst $word [ns [$worst slack]] ns at [end_name $worst]"
}

# Instances whose full name matches a pattern
set instance_names {}
foreach instance [get_cells *] { dict set instance_names [name $instance] $instance }

proc matching {pattern {among ""}} {
    set found {}
    if {$among eq ""} {
        dict for {instance_name instance} $::instance_names {
            if {[regexp $pattern $instance_name]} { lappend found $instance }
        }
    } else {
        foreach instance $among {
            if {[regexp $pattern [name $instance]]} { lappend found $instance }
        }
    }
    if {![llength $found]} { fail "$::mode $::corner: no instance matches $pattern" }
    return $found
}

proc except {instances removed} {
    set skip {}
    foreach instance $removed { dict set skip $instance 1 }
    lmap instance $instances { if {[dict exists $skip $instance]} continue; set instance }
}

# Summarize the path ends of some check roles, leaving out output ports and
# endpoints that belong to another group. A later search frees the path
# ends, so only their figures are kept.
proc kept {ends roles {ports 1} {taken {}}} {
    set found {}
    foreach end $ends {
        if {[$end check_role] ni $roles} continue
        set pin [$end pin]
        if {!$ports && [$pin is_top_level_port]} continue
        if {![$pin is_top_level_port] && [dict exists $taken [name [$pin instance]]]} continue
        set bound [expr {[$end is_path_delay] ? "max_delay" : "clock"}]
        lappend found [list [ns [$end slack]] [end_name $end] [start_name $end] $bound]
    }
    return $found
}

# Record the endpoint count and the worst path of a group
proc group {key label records} {
    if {![llength $records]} { fail "$::mode $::corner: group $key matches no path" }
    set records [lsort -real -index 0 $records]
    set pins [lsort -unique [lmap record $records { lindex $record 1 }]]
    emit group $key $label [llength $pins] {*}[lindex $records 0]
    puts [format "path_groups: %-18s %5d endpoints, worst %s ns" $key [llength $pins] [lindex $records 0 0]]
}

# Excerpts of the worst paths, one for each endpoint. The figures of every
# path are taken before any pin arrival is asked for, because that query
# frees the path ends.
proc excerpts {side word count} {
    set records {}
    foreach end [lrange [paths $side $count] 0 [expr {$count - 1}]] {
        set edges {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                lappend edges [list [name $pin] port [get_property $point arrival]]
            } elseif {[get_property $pin direction] eq "input"} {
                lappend edges [list [name [$pin instance]] [get_property [$pin instance] ref_name] [get_property $point arrival]]
            }
        }
        set start [get_property [lindex [get_property $end points] 0] pin]
        lappend records [list [ns [$end slack]] [end_name $end] [start_name $end] [$end check_role] \
            [format %.4f [ns [$end data_arrival_time]]] [format %.4f [ns [$end data_required_time]]] \
            [format %.4f [ns [$end target_clk_delay]]] $start $edges]
    }

    # Stage delays: the launch clock to the first cell input, then each
    # cell with the wire behind it
    set rank 0
    foreach record $records {
        lassign $record slack end_pin start_name role arrival required capture start edges
        set launch 0.0
        if {![$start is_top_level_port]} {
            foreach pin [get_pins -of_objects [$start instance]] {
                if {![get_property $pin is_register_clock]} continue
                set launch [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
                set edges [linsert $edges 0 [list $start_name [get_property [$start instance] ref_name] $launch]]
                break
            }
        }
        emit path $word [incr rank] $slack $end_pin $start_name $role $arrival $required [format %.4f $launch] $capture
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
            lassign [lindex $edges $index] stage_name cell stage_arrival
            emit stage [format %.4f [expr {[lindex $edges $index+1 2] - $stage_arrival}]] $stage_name $cell
        }
    }
}

# Path groups of the functional mode
if {"groups" in $reports} {
    set core [all_registers -clock core_clk -cells]
    set link [all_registers -clock link_clk -cells]
    set srams [matching {\.u_sram\.u_macro$} $core]
    set read_registers [matching {^g_bank\[\d+\]\.u_pipeline\.rd_q\[\d+\]}]
    set write_registers [matching {^g_bank\[\d+\]\.u_pipeline\.write_data\[\d+\]}]
    set crossbar [matching {^u_crossbar\.} $core]
    set entries [matching {^g_bank\[\d+\]\.u_queue\.g_entry\[\d+\]\.}]
    set pipe_divider [matching {^u_engine\.u_pipe_divider\.}]
    set seq_divider [matching {^u_engine\.u_seq_divider\.}]
    set all_count 1000000

    group sram_read "SRAM read into rd_q" \
        [kept [paths max $all_count -from $srams -to $read_registers] setup]
    group forwarding "forwarding loop into write_data" \
        [kept [paths max $all_count -to $write_registers] setup]
    group crossbar_grant "crossbar grant to queue entry" \
        [kept [paths max $all_count -from $crossbar -to $entries] setup]
    group pipe_divider "pipelined divider stages" \
        [kept [paths max $all_count -to $pipe_divider] setup]
    group seq_divider "sequential divider stages" \
        [kept [paths max $all_count -to $seq_divider] setup]

    # Take the rest of core_clk, with the paths into rd_q and the queue
    # entries that start outside the SRAMs and the crossbar
    set taken {}
    foreach instance [concat $read_registers $write_registers $entries $pipe_divider $seq_divider] {
        dict set taken [name $instance] 1
    }
    set other [concat \
        [kept [paths max $all_count -from $core -to [get_clocks core_clk]] setup 0 $taken] \
        [kept [paths max $all_count -from [except $core $srams] -to $read_registers] setup] \
        [kept [paths max $all_count -from [except $core $crossbar] -to $entries] setup]]
    group core_other "core_clk register to register, other" $other

    group link_registers "link_clk register to register" \
        [kept [paths max $all_count -from $link -to [get_clocks link_clk]] setup 0]
    group reset_release "reset release (recovery)" \
        [kept [paths max $all_count -from [concat $core $link]] recovery]
    group reset_inputs "reset inputs (recovery)" \
        [kept [paths max $all_count -from [get_ports {core_rst_n link_rst_n}]] recovery]

    # Port budgets
    set stamp_inputs [get_ports {stamp_valid stamp_lane_valid* stamp_data* stamp_frame_start stamp_frame_end}]
    set link_inputs [get_ports {link_cfg_valid link_cfg_last link_cfg_data* link_out_ready}]
    set link_outputs [get_ports {link_cfg_ready link_out_valid link_out_type* link_out_data*}]
    group stamp_inputs "stamp inputs (3.5 ns)" [kept [paths max $all_count -from $stamp_inputs] setup]
    group stamp_ready "stamp_ready (3.5 ns)" [kept [paths max $all_count -to [get_ports stamp_ready]] {{output setup}}]
    group link_inputs "link inputs (9 ns)" [kept [paths max $all_count -from $link_inputs] setup]
    group link_outputs "link outputs (9 ns)" [kept [paths max $all_count -to $link_outputs] {{output setup}}]

    # Crossings under their maximum delay
    group core_to_link "crossings core_clk to link_clk" \
        [kept [paths max $all_count -from $core -to [get_clocks link_clk]] setup 0]
    group link_to_core "crossings link_clk to core_clk" \
        [kept [paths max $all_count -from $link -to [get_clocks core_clk]] setup 0]
}

# Five worst hold endpoints
if {"hold_ends" in $reports} {
    set rank 0
    foreach end [paths min 5] {
        if {$rank == 5} break
        emit hold_end [incr rank] [ns [$end slack]] [end_name $end] [start_name $end]
    }
}

# Worst data and clock slew
if {"slews" in $reports} {
    set worst {data {0 ""} clock {0 ""}}
    set pins [get_pins */*]
    set iterator [[sta::top_instance] pin_iterator]
    while {[$iterator has_next]} { lappend pins [$iterator next] }
    $iterator finish
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} continue
        set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        if {$slew > [lindex [dict get $worst $kind] 0]} { dict set worst $kind [list $slew [name $pin]] }
    }
    dict for {kind value} $worst {
        if {[lindex $value 1] eq ""} { fail "$mode $corner: no $kind pin has a slew" }
        emit slew $kind {*}$value
        puts "path_groups: worst $kind slew [lindex $value 0] ns at [lindex $value 1]"
    }
}

if {"setup_paths" in $reports} { excerpts max setup 5 }
if {"hold_paths" in $reports} { excerpts min hold 5 }

emit end
close $report
puts "path_groups: wrote $output"
exit 0
