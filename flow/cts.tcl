# Clock tree stage

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

read_stage $::env(PLACED_ODB)
read_sdc $::env(SDC_FILE)
source $::env(TRUNK_NDR)
set_stage_layers
set block [ord::get_db_block]

# Build the core_clk and link_clk trees
# The fanout limit of the library binds the tree too, so clusters hold at
# most eight sinks. The skew bound keeps the builder from spending skew on
# timing, and the SRAM clock pins are balanced with the flops.
build_clock_trees $::env(CTS_SKEW_BOUND) {*}$::env(CTS_ARGS)

# Give a clock with too few sinks for a tree its own buffer
# The antenna repair after routing may add a diode to the root net, so a
# root with eight loads, the fanout limit, gets the buffer as well.
foreach clock {core_clk link_clk} {
    set net [[$block findBTerm $clock] getNet]
    set loads [llength [$net getITerms]]
    if {$loads >= 8} {
        puts "cts: $clock root drives $loads pins, adding a root buffer"
        insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [$net getName] \
            -buffer_name ${clock}_root -net_name ${clock}_root
    }
}

# Keep the trunks on Metal4 and Metal5 at double width and spacing
# The layer range of set_routing_layers -clock leaves nets inside one
# routing tile to the detailed router, which put them on Metal2 and Metal3,
# so every trunk net is also held to the trunk layers by name.
proc rule_trunks {} {
    set names {}
    foreach net [clock_trunk_nets] {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend names [$net getName]
    }
    hold_trunk_layers [get_nets $names] $::env(TRUNK_LAYERS)
    return $names
}

# Rule the trunks before the SRAM pins are balanced, since the rule and the
# layers change the trunks' delay
rule_trunks

# Delay the SRAM clock pins to the flops' mean arrival
# The builder clocks the SRAMs ahead of the flops. An early SRAM clock
# captures the SRAM inputs earlier, which adds hold margin there, and it
# costs setup on the paths into the SRAM inputs and adds to the skew. The
# specification holds the lead to 0.1 ns for the skew, so buffers go in front
# of each SRAM clock pin until the lead at the slow corner is within the
# target. The flops' mean moves a little with each buffer, so the pins are
# balanced again from a new mean. With SRAM_CLOCK_SCHEME set to lead (the
# 125 MHz grade), each SRAM clock pin instead leads its own read-data flops
# by a planned offset, by the script that SRAM_LEAD_TCL names.
proc flop_mean_arrival {} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(SRAM_MASTER)} { continue }
        set arrival [clock_edge_arrival $pin max]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

read_propagated_sdc
estimate_parasitics -placement
if {$::env(SRAM_CLOCK_SCHEME) eq "lead"} {
    source $::env(SRAM_LEAD_TCL)
} else {
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MASTER)"] -filter "is_clock"] {
    # Skip the tied BIST clock pins
    if {[clock_edge_arrival $pin max] ne ""} { lappend sram_clock_pins [get_full_name $pin] }
}
set delay_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set flop_mean [flop_mean_arrival]
    set inserted 0
    foreach name $sram_clock_pins {
        for {set round 0} {$round < 4} {incr round} {
            set lead [expr {$flop_mean - [clock_edge_arrival [get_pins $name] max]}]
            if {$lead <= $::env(SRAM_CLOCK_LEAD)} { break }
            insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [list $name] \
                -buffer_name sram_clock_delay -net_name sram_clock_delay
            incr inserted
            rule_trunks
            estimate_parasitics -placement
        }
    }
    incr delay_buffers $inserted
    puts [format "cts: pass %d, flop mean %.3f ns, %d delay buffers" $pass $flop_mean $inserted]
    if {$inserted == 0} { break }
}
set flop_mean [flop_mean_arrival]
foreach name $sram_clock_pins {
    puts [format "cts: %s leads the flop mean by %.3f ns" $name \
              [expr {$flop_mean - [clock_edge_arrival [get_pins $name] max]}]]
}
puts "cts: $delay_buffers buffers in front of [llength $sram_clock_pins] SRAM clock pins"
}

# List the trunk nets, those that the delay buffers made included
set trunk_names [rule_trunks]
set trunk_file [open $stage_dir/trunk_nets.txt w]
puts $trunk_file [join $trunk_names \n]
close $trunk_file
puts "cts: [llength $trunk_names] trunk nets given the rule clock_trunk and $::env(TRUNK_LAYERS)"

# Time with the tree, then repair setup and hold at both corners
# The constraints are read again with the tree built, so that the port
# budgets count from the mean clock arrival at the registers.
read_propagated_sdc
estimate_parasitics -placement
report_clock_sinks cts_tree
report_corners cts_tree

run_hook cts_repair
repair_design -max_utilization $::env(MAX_UTILIZATION)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
repair_limits
run_hook cts_recover
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
move_trunk_cells_off_grid
check_placement
estimate_parasitics -placement
report_clock_sinks cts
report_corners cts

global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
