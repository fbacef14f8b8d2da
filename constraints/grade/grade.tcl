# Long-life grade set-up

lassign $argv output_dir
if {$output_dir eq "" || ![info exists ::env(PDK_ROOT)]} {
    puts stderr "usage: PDK_ROOT=... tclsh grade.tcl OUTPUT_DIR"
    exit 2
}
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set here [file dirname [file normalize [info script]]]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Record what the grade applies in each corner role
proc grade_commands {role} {
    set timer [interp create]
    $timer eval [list array set ::env [list SIGNOFF_ROLE $role]]
    $timer eval {
        set ::applied {}
        proc set_timing_derate {args} { lappend ::applied [list derate {*}$args] }
        proc set_max_transition {args} { lappend ::applied [list transition {*}$args] }
        proc current_design {} { return design }
        proc all_clocks {} { return clocks }
    }
    $timer eval [list source [file join $::here long_life.tcl]]
    set applied [$timer eval {set ::applied}]
    interp delete $timer
    return $applied
}

# Check the derates of each role
set aged [expr {1.05 * 1.07}]
foreach role {slow typical fast} {
    set derate {}
    set data_transition ""
    set clock_transition ""
    foreach command [grade_commands $role] {
        set words [lassign $command kind]
        if {$kind eq "derate"} {
            lassign $words side type value
            dict set derate $side$type $value
        } elseif {[lindex $words 0] eq "-clock_path"} {
            set clock_transition [lindex $words 1]
        } else {
            set data_transition [lindex $words 0]
        }
    }
    set late_cell [expr {$role eq "slow" ? $aged : 1.05}]
    foreach {key least} [list -late-cell_delay $late_cell -late-net_delay 1.05] {
        if {![dict exists $derate $key] || [dict get $derate $key] < $least - 1e-9} {
            fail "$role: derate $key is below [format %.4f $least]"
        }
    }
    foreach key {-early-cell_delay -early-net_delay} {
        if {![dict exists $derate $key] || [dict get $derate $key] > 0.95 + 1e-9} {
            fail "$role: derate $key is above 0.95"
        }
    }
    puts "grade: $role derates [dict get $derate -late-cell_delay] cell late,\
          [dict get $derate -late-net_delay] net late, [dict get $derate -early-cell_delay] early"
}

# Check the transition limits against each Liberty file's default
set libraries {}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
    lappend libraries [file join $kit sg13g2_stdcell lib sg13g2_stdcell_$corner.lib]
}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C} {
    lappend libraries [file join $kit sg13g2_sram lib RM_IHPSG13_2P_512x32_c2_bm_bist_$corner.lib]
}
foreach library $libraries {
    if {![file readable $library]} {
        fail "cannot read $library"
        continue
    }
    if {![regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} [read_file $library] -> default]} {
        fail "[file tail $library] has no default_max_transition"
        continue
    }
    foreach {name limit} [list data $data_transition clock $clock_transition] {
        if {$limit eq "" || $limit >= $default} {
            fail "[file tail $library]: $name transition limit '$limit' is not below the default $default"
        }
    }
    puts "grade: [file tail $library] default transition $default, limits $data_transition and $clock_transition"
}

# Read the minimum width and spacing of the trunk layers
set tech_lef [file join $kit sg13g2_stdcell lef sg13g2_tech.lef]
set tech [read_file $tech_lef]
set widths {}
set spacings {}
foreach layer {Metal4 Metal5} {
    if {![regexp "\nLAYER $layer\\s(.*?)\nEND $layer" $tech -> body]} {
        fail "$layer is missing from [file tail $tech_lef]"
        continue
    }
    if {![regexp {\n\s*WIDTH\s+([0-9.]+)\s*;} $body -> width]} {
        fail "$layer has no WIDTH"
        continue
    }
    # The first entry of a spacing table is the spacing at any width and run length
    if {[regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[^\n]*\n\s*WIDTH\s+[0-9.]+\s+([0-9.]+)} $body -> spacing]} {
    } elseif {![regexp {\n\s*SPACING\s+([0-9.]+)\s*;} $body -> spacing]} {
        fail "$layer has no spacing rule"
        continue
    }
    lappend widths $layer [format %.3f [expr {2 * $width}]]
    lappend spacings $layer [format %.3f [expr {2 * $spacing}]]
    puts "grade: $layer width $width spacing $spacing, trunk [expr {2 * $width}] and [expr {2 * $spacing}]"
}

if {$failures} {
    puts "grade: $failures failures"
    exit 1
}

# Write the trunk rule
file mkdir $output_dir
set rule_file [file join $output_dir trunk_ndr.tcl]
set channel [open $rule_file w]
puts $channel "# Clock trunk rule: double width and spacing on Metal4 and Metal5"
puts $channel "create_ndr -name clock_trunk -width {$widths} -spacing {$spacings}"
close $channel
puts "grade: wrote $rule_file"
puts "grade: PASS"
