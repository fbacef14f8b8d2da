# Hand-off SDC of one mode and corner

proc fail {message} {
    puts "handoff_sdc: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    return $::env($name)
}

set session [setting HANDOFF_SDC_SESSION]
set mode [setting HANDOFF_SDC_MODE]
set corner [setting HANDOFF_SDC_CORNER]
set sdc [setting HANDOFF_SDC_FILE]
set spef [setting HANDOFF_SDC_SPEF]
puts "handoff_sdc: $session session, $mode mode at $corner, constraints $sdc"

# Read the views, the routed netlist and the corner's parasitics
foreach file [concat [setting HANDOFF_SDC_LEFS] [setting HANDOFF_SDC_LIBS] [list [setting HANDOFF_SDC_NETLIST] $spef $sdc]] {
    if {![file readable $file]} { fail "no file $file" }
}
foreach lef [setting HANDOFF_SDC_LEFS] { read_lef $lef }
foreach lib [setting HANDOFF_SDC_LIBS] { read_liberty $lib }
read_verilog [setting HANDOFF_SDC_NETLIST]
link_design [setting HANDOFF_SDC_TOP]
read_spef $spef

if {$session eq "written"} {
    # Read the written SDC alone, as the chip does
    puts "handoff_sdc: reading $sdc"
    read_sdc $sdc
    puts "handoff_sdc: read $sdc"
} else {
    # Read the mode's constraints as sign-off does, with the tree built
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    set ::env(SIGNOFF_ROLE) [setting HANDOFF_SDC_ROLE]
    set ::clock_tree_built 1
    read_sdc $sdc

    # Read the parasitics again, because the SDC asks for clock arrivals
    # before its port loads, and the timer keeps the older net models until
    # the parasitics are read once more.
    read_spef $spef
}

# Time as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the constraints as evaluated on this layout
if {[info exists ::env(HANDOFF_SDC_WRITE)]} {
    write_sdc -no_timestamp $::env(HANDOFF_SDC_WRITE)
    puts "handoff_sdc: wrote $::env(HANDOFF_SDC_WRITE)"
    exit 0
}

# Check that each reference pin of the port delays is a register clock pin
if {[info exists ::env(HANDOFF_SDC_REFERENCE_PINS)]} {
    foreach name $::env(HANDOFF_SDC_REFERENCE_PINS) {
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} { fail "reference pin $name matches [llength $pins] pins" }
        if {![get_property $pins is_register_clock]} { fail "reference pin $name is no register clock pin" }
        puts "reference [get_full_name $pins] [get_property [$pins instance] ref_name]"
    }
}

proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# Worst and total slack of the mode
foreach {side check} {max setup min hold} {
    set worst [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
    if {$worst eq ""} { fail "$mode $corner: no $check path" }
    puts "slack design worst $check [ns [$worst slack]] [get_full_name [$worst pin]]"
    puts "slack design total $check [format %.6f [total_negative_slack -$side]]"
}

# Worst slack at each port other than the clock sources
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
        set path [lindex [find_timing_paths $direction $port -path_delay $side] 0]
        set slack [expr {$path eq "" ? "none" : [ns [$path slack]]}]
        puts "slack port $name $check $slack"
    }
}
puts "handoff_sdc: $session session done"
