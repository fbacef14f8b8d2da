# Long-life grade derates and transition limits

# Derates by corner role: late cell, late net, early cell and net. The slow
# corner's late cell delay carries 5% variation times 7% aging (1.05 x 1.07).
set long_life_derates {
    slow    {1.1235 1.05 0.95}
    typical {1.05   1.05 0.95}
    fast    {1.05   1.05 0.95}
}
set long_life_data_transition 0.9
set long_life_clock_transition 0.45

# Find the corner role of this session
# Sign-off names the role. OpenROAD keeps one set of derates for all corners
# of a session, so a session with several corners takes the aged slow
# figures, which times hold at the fast corner slightly pessimistically.
# Synthesis has no corners and maps at the slow one.
set long_life_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set long_life_role $::env(SIGNOFF_ROLE)
} elseif {[llength [info commands ::sta::scenes]]} {
    set long_life_scenes [::sta::scenes]
    if {[llength $long_life_scenes] == 1} {
        # A timer may return scene names or scene objects
        set long_life_corner [lindex $long_life_scenes 0]
        if {[llength [info commands $long_life_corner]]} {
            set long_life_corner [$long_life_corner name]
        }
        if {[regexp -nocase {slow|ss} $long_life_corner]} {
            set long_life_role slow
        } elseif {[regexp -nocase {fast|ff} $long_life_corner]} {
            set long_life_role fast
        } elseif {[regexp -nocase {typ|tt} $long_life_corner]} {
            set long_life_role typical
        }
    }
}

# Apply the derates on clock and data paths
lassign [dict get $long_life_derates $long_life_role] long_life_cell_late long_life_net_late long_life_early
set_timing_derate -late -cell_delay $long_life_cell_late
set_timing_derate -late -net_delay $long_life_net_late
set_timing_derate -early -cell_delay $long_life_early
set_timing_derate -early -net_delay $long_life_early

# Limit transitions below the library's default
set_max_transition $long_life_data_transition [current_design]
set_max_transition -clock_path $long_life_clock_transition [all_clocks]
