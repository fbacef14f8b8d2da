# Port timing of the block or of its Liberty view

set session $::env(HANDOFF_SESSION)
set corner $::env(HANDOFF_CORNER)
set ports $::env(HANDOFF_PORTS)

# Load one corner, either the block with its parasitics or the view alone
define_corners $corner
foreach lef $::env(HANDOFF_LEFS) { read_lef $lef }
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {$session eq "block"} {
    read_spef $::env(HANDOFF_SPEF)
}
puts "handoff_liberty: $session session, corner $corner"

# Clock every port at a long period
# The figures below are times from the clock edge at the port, so they do
# not depend on the period, and a long one keeps every port path in its own
# cycle.
set period 100.0
set clocks {}
foreach entry $ports {
    lassign [split $entry :] clock port
    if {$clock ni $clocks} {
        create_clock -name $clock -period $period [get_ports $clock]
        lappend clocks $clock
    }
}

# Time with the clock tree, as the chip does after its own
# With ideal clocks the timer takes the view's clock tree delay out of its
# arcs, and the block's own tree would not be counted at all.
set_propagated_clock [all_clocks]
foreach port $::env(HANDOFF_CASE_ZERO) {
    set_case_analysis 0 [get_ports $port]
}

# Drive and load every port at a point of the view's tables
set_input_transition $::env(HANDOFF_SLEW) [all_inputs]
set_load $::env(HANDOFF_LOAD) [all_outputs]

# Put each checked port on its clock with no delay outside
foreach entry $ports {
    lassign [split $entry :] clock port
    set object [get_ports $port]
    if {$object eq ""} {
        puts "handoff_liberty: FAIL no port $port"
        exit 1
    }
    if {[get_property $object direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $object
    } else {
        set_output_delay 0.0 -clock $clock $object
    }
}

# Report the worst path of a port as a time from the clock edge
proc port_time {port kind} {
    set object [get_ports $port]
    set input [expr {[get_property $object direction] eq "input"}]
    set min_max [expr {$kind in {setup late} ? "max" : "min"}]
    if {$input} {
        set path [lindex [find_timing_paths -from $object -path_delay $min_max] 0]
    } else {
        set path [lindex [find_timing_paths -to $object -path_delay $min_max] 0]
    }
    if {$path eq "" || [$path is_unconstrained]} {
        return ""
    }
    set slack [expr {[$path slack] * 1e9}]
    switch -- $kind {
        setup { return [expr {$::period - $slack}] }
        hold { return [expr {-$slack}] }
        default { return [expr {[$path data_arrival_time] * 1e9}] }
    }
}

proc report_ports {grade} {
    foreach entry $::env(HANDOFF_PORTS) {
        lassign [split $entry :] clock port
        set input [expr {[get_property [get_ports $port] direction] eq "input"}]
        foreach kind [expr {$input ? {setup hold} : {late early}}] {
            set value [port_time $port $kind]
            if {$value eq ""} {
                puts "handoff_liberty: FAIL $port has no $kind path"
                exit 1
            }
            puts [format "arc %s %s %s %s %.5f" $grade $clock $port $kind $value]
        }
    }
}

# Report with the grade's derates of this corner, then without them
source $::env(HANDOFF_GRADE)
report_ports graded
unset_timing_derate
report_ports plain
puts "handoff_liberty: $session session done"
