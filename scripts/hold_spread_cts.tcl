# The clock tree stage's cells at each of its steps, for the hold spread
#
# The clock tree stage runs again from a build's placed database with this
# script as its extra script. After the tree builder and after each repair
# of the stage it prints the buffers and inverters that drive clock nets,
# by size, and ends the stage after the clock tree stage's hold repair.
#
# Setting: HOLD_SPREAD_STAGE_TCL (the build's own extra script, sourced first).

if {[info exists ::env(HOLD_SPREAD_STAGE_TCL)] && $::env(HOLD_SPREAD_STAGE_TCL) ne ""} {
    source $::env(HOLD_SPREAD_STAGE_TCL)
}

proc hold_spread_clock_cells {point} {
    set sizes [dict create]
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} { dict incr sizes $master }
        }
    }
    set line {}
    foreach master [lsort [dict keys $sizes]] { lappend line "$master [dict get $sizes $master]" }
    puts "hold_spread_cts: $point: [join $line {, }]"
}

rename ::build_clock_trees ::hold_spread_build_clock_trees
proc ::build_clock_trees {args} {
    set result [uplevel 1 [list ::hold_spread_build_clock_trees {*}$args]]
    hold_spread_clock_cells "tree builder"
    return $result
}
foreach command {repair_design repair_timing} {
    rename ::$command ::hold_spread_$command
    proc ::$command {args} [string map [list @C@ $command] {
        set result [uplevel 1 [list ::hold_spread_@C@ {*}$args]]
        hold_spread_clock_cells "@C@ [lsearch -all -inline -regexp $args {^-(setup|hold|recover_power)$}]"
        if {"-hold" in $args} { exit 0 }
        return $result
    }]
}
