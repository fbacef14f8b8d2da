# Reset release tree check

proc fail {message} {
    puts "reset_tree_check: FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

# Inputs of this session
set mode [setting RESET_TREE_MODE]
set netlist [setting RESET_TREE_NETLIST]
set spef [setting RESET_TREE_SPEF]
set sdc [setting RESET_TREE_SDC]
set libs [setting RESET_TREE_LIBS]
set top [setting RESET_TREE_TOP flim_engine]
set slack_bound [setting RESET_TREE_SLACK]
set fanout 8
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
if {![string is double -strict $slack_bound]} { fail "$mode: slack bound '$slack_bound' is no number" }
puts "reset_tree_check: $mode: $netlist with $spef"

# Read the views, the netlist and the parasitics
foreach file [concat $libs [list $netlist $spef $sdc]] {
    if {![file readable $file]} { fail "$mode: no file $file" }
}
foreach lib $libs { read_liberty $lib }
read_verilog $netlist
link_design $top
read_spef $spef

# Read the mode's constraints with the tree built, as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1

# Read the parasitics again, because the SDC asks for clock arrivals before
# it sets the port loads and the timer keeps the older net models until then
read_spef $spef

# Find the bypass mux by its A0 pin on release_n
set release [get_nets -quiet u_core_reset_sync.release_n]
if {[llength $release] != 1} { fail "$mode: no net u_core_reset_sync.release_n" }
set mux ""
foreach pin [get_pins -of_objects $release -filter "direction == input"] {
    set cell [get_property $pin instance]
    if {[get_property $pin lib_pin_name] eq "A0" && [string match sg13g2_mux2_* [get_property $cell ref_name]]} {
        set mux $cell
    }
}
if {$mux eq ""} { fail "$mode: no mux takes u_core_reset_sync.release_n on A0" }
set mux_output [get_pins -of_objects $mux -filter "direction == output"]
puts "reset_tree_check: $mode: mux [get_full_name $mux] ([get_property $mux ref_name])"

# Tell repeaters from sinks by their library cells
proc repeater_kind {cell} {
    set ref [get_property $cell ref_name]
    if {![dict exists $::kinds $ref]} {
        set lib_cell [lindex [get_lib_cells $ref] 0]
        set kind sink
        if {[get_property $lib_cell is_buffer]} { set kind buffer }
        if {[get_property $lib_cell is_inverter]} { set kind inverter }
        dict set ::kinds $ref $kind
    }
    return [dict get $::kinds $ref]
}
set kinds [dict create]

# Walk the net from the mux through buffers and inverters
# Each entry holds a net, its depth in repeaters, the inverters passed and
# the first chain link above it. A chain link is a repeater whose one load
# is another repeater.
set queue [list [list [get_nets -of_objects $mux_output] 0 0 ""]]
set sinks {}
set repeaters [dict create]
set links {}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth inverted link
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach pin $loads {
        set cell [get_property $pin instance]
        set kind [repeater_kind $cell]
        if {$kind eq "sink"} {
            lappend sinks [list [get_full_name $pin] $depth [expr {$inverted % 2}] $link $pin]
            continue
        }
        dict incr repeaters [get_property $cell ref_name]
        set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        set next_loads [get_pins -of_objects $next -filter "direction == input"]
        set below $link
        if {[llength $next_loads] == 1 && [repeater_kind [get_property [lindex $next_loads 0] instance]] ne "sink"} {
            lappend links [get_full_name $cell]
            if {$below eq ""} { set below [get_full_name $cell] }
        }
        lappend queue [list $next [expr {$depth + 1}] [expr {$inverted + ($kind eq "inverter")}] $below]
    }
}
if {[llength $sinks] < 2} { fail "$mode: the release net has [llength $sinks] sinks" }

# Bound the depth: the levels of a full tree of the fanout limit, plus one
set levels 0
for {set reach 1} {$reach < [llength $sinks]} {set reach [expr {$reach * $fanout}]} { incr levels }
set depth_bound [expr {$levels + 1}]

# Report the structure
set depths [lmap sink $sinks { lindex $sink 1 }]
set depth [tcl::mathfunc::max {*}$depths]
set deepest [lindex $sinks [lsearch -exact $depths $depth] 0]
set chained [lmap sink $sinks { if {[lindex $sink 3] eq ""} continue; lindex $sink 0 }]
set inverted [llength [lmap sink $sinks { if {![lindex $sink 2]} continue; lindex $sink 0 }]]
set reset_pins [lmap sink $sinks { if {[get_property [lindex $sink 4] lib_pin_name] ne "RESET_B"} continue; lindex $sink 4 }]
set total 0
dict for {ref count} $repeaters { incr total $count }
set sizes [join [lmap {ref count} [lsort -stride 2 -index 0 $repeaters] { format "%d x %s" $count $ref }] {, }]
puts "reset_tree_check: $mode: [llength $sinks] sinks ([llength $reset_pins] RESET_B, $inverted behind an odd number of inverters)"
puts "reset_tree_check: $mode: $total repeaters: [expr {$total ? $sizes : "none"}]"
puts "reset_tree_check: $mode: depth $depth at $deepest, bound $depth_bound"
set failures 0
if {$depth > $depth_bound} {
    puts "reset_tree_check: $mode: FAIL depth $depth over the bound of $depth_bound"
    incr failures
}
if {[llength $chained]} {
    puts "reset_tree_check: $mode: FAIL [llength $chained] sinks behind [llength $links] chain links, such as [lindex $chained 0] behind [lindex [lsearch -inline -exact -index 0 $sinks [lindex $chained 0]] 3]"
    incr failures
} else {
    puts "reset_tree_check: $mode: no chain links"
}

# Read the worst slack through the mux to the RESET_B pins
if {![llength $reset_pins]} { fail "$mode: the release net reaches no RESET_B pin" }
set paths [find_timing_paths -path_delay max -through $mux_output -to $reset_pins -group_path_count 1 -sort_by_slack]
if {![llength $paths]} { fail "$mode: no timed path through [get_full_name $mux_output] to the RESET_B pins" }
set path [lindex $paths 0]
set slack [expr {[$path slack] * 1e9}]
puts [format "reset_tree_check: %s: worst slack %.3f ns at %s from %s, bound %.3f ns" $mode $slack \
          [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]] $slack_bound]
if {$slack < $slack_bound} {
    puts [format "reset_tree_check: %s: FAIL slack %.3f ns under the bound of %.3f ns" $mode $slack $slack_bound]
    incr failures
}

if {$failures} { exit 1 }
puts "reset_tree_check: $mode: PASS"
