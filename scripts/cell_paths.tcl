# Worst setup path through each repair cell

proc fail {message} {
    puts "cell_paths: FAIL $message"
    exit 1
}

foreach name {BREAKDOWN_ODB BREAKDOWN_SPEF BREAKDOWN_CELLS BREAKDOWN_PATHS SDC_FILE CORE_PERIOD_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {BREAKDOWN_ODB BREAKDOWN_SPEF BREAKDOWN_CELLS SDC_FILE} {
    if {![file readable $::env($name)]} { fail "no file $::env($name)" }
}
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

# Read the database and time it on sign-off's parasitics
# The constraints set the port budgets from clock arrivals, so the
# parasitics are read before them, and again after the port loads are set.
read_stage $::env(BREAKDOWN_ODB)
read_spef -corner slow $::env(BREAKDOWN_SPEF)
read_propagated_sdc
read_spef -corner slow $::env(BREAKDOWN_SPEF)
set worst [sta::worst_slack -max]
puts [format "cell_paths: worst setup slack %.3f ns at the slow corner" $worst]

# Read the cells to time
set handle [open $::env(BREAKDOWN_CELLS)]
set names [split [string trim [read $handle]] \n]
close $handle
if {![llength $names]} { fail "$::env(BREAKDOWN_CELLS) names no cell" }
puts "cell_paths: timing [llength $names] cells"

# Path groups by their start and end cells, in the order of the grade's report
set group_rules {
    sram_read      {\.u_sram\.u_macro$}            {^g_bank\[\d+\]\.u_pipeline\.rd_q\[\d+\]}
    forwarding     {}                              {^g_bank\[\d+\]\.u_pipeline\.write_data\[\d+\]}
    crossbar_grant {^u_crossbar\.}                 {^g_bank\[\d+\]\.u_queue\.g_entry\[\d+\]\.}
    pipe_divider   {}                              {^u_engine\.u_pipe_divider\.}
    seq_divider    {}                              {^u_engine\.u_seq_divider\.}
    sram_inputs    {}                              {\.u_sram\.u_macro$}
}

proc pin_owner {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    return [get_full_name [$pin instance]]
}

proc path_group {start end} {
    foreach {group from to} $::group_rules {
        if {$from ne "" && ![regexp $from $start]} { continue }
        if {[regexp $to $end]} { return $group }
    }
    return other
}

# Find the worst path through the outputs of each cell
set output [open $::env(BREAKDOWN_PATHS) w]
puts $output "session\todb\t$::env(BREAKDOWN_ODB)"
puts $output "session\tspef\t$::env(BREAKDOWN_SPEF)"
puts $output "session\tlibraries\t$::env(SLOW_LIBS)"
puts $output "session\tperiod\t$::env(CORE_PERIOD_NS)"
puts $output [format "session\tworst\t%.3f" $worst]
set timed 0
set unconstrained 0
foreach name $names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} { fail "no cell $name in $::env(BREAKDOWN_ODB)" }
    set master [get_property $cell ref_name]
    set best ""
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1 \
                         -endpoint_path_count 1 -sort_by_slack] {
            if {$best eq "" || [$end slack] < [lindex $best 0]} {
                set start [pin_owner [get_property $end startpoint]]
                set finish [pin_owner [$end pin]]
                set best [list [$end slack] $start $finish [$end check_role] [get_full_name [$end pin]]]
            }
        }
    }
    if {$best eq ""} {
        puts $output "cell\t$name\t$master\t\tno path\t\t\t"
        incr unconstrained
    } else {
        lassign $best slack start finish role endpoint
        puts $output [format "cell\t%s\t%s\t%.4f\t%s\t%s\t%s\t%s" $name $master [expr {$slack * 1e9}] \
                          [path_group $start $finish] $role $endpoint $start]
    }
    if {[incr timed] % 1000 == 0} { puts "cell_paths: $timed of [llength $names] cells" }
}
puts $output end
close $output
puts "cell_paths: $timed cells timed, $unconstrained on no constrained path, in $::env(BREAKDOWN_PATHS)"
