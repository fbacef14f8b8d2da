# Memory test ECO: place the new cells, clock them and stitch their scan

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl
source flow/scan.tcl

read_stage $::env(COPY_ODB)
read_sdc $::env(SDC_FILE)
set_stage_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the cells that the copy added
set new_cells [dict create]
set list_file [open [file dirname $::env(COPY_ODB)]/added_cells.txt]
foreach name [split [string trim [read $list_file]] \n] { dict set new_cells $name 1 }
close $list_file

proc is_new {inst} {
    return [dict exists $::new_cells [$inst getName]]
}

proc instance_place {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Place and legalize only the new cells
# Every cell of release 1.0 is locked, so only new cells move. The copy
# puts each new cell at the mean of its connections, which stacks many on
# one spot, so the first pass spreads them by global placement.
proc legalize_new_cells {{spread 0}} {
    set status [dict create]
    foreach inst [$::block getInsts] {
        if {[is_new $inst] || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} { continue }
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    if {$spread} {
        global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -skip_io
    }
    detailed_placement
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    check_placement
}

# Swap the new flops for their scan twins
# The swap's own count of plain cells takes the hold delay cells of the
# routed database for latches, so the plain flops are counted here.
catch {scan_swap_flops $block}
foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
        error "place: [$inst getName] has no scan twin"
    }
}
set new_flops [dict create]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [is_new $inst]} {
        dict set new_flops [$inst getName] $inst
    }
}
puts "place: [dict size $new_flops] new scan flops"

legalize_new_cells 1

# Count a net's loads, antenna diodes aside
proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    return $loads
}

# Find the core clock nets that feed clock gates
# New clock pins join only these, so no leaf net turns into a trunk.
set gate_nets {}
foreach net [clock_network_nets] {
    set gates 0
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            incr gates
        } elseif {[string match sg13g2_sdf* $master]} {
            incr flops
        } elseif {$master ne "sg13g2_antennanp"} {
            incr others
        }
    }
    if {[scan_clock_root $net] ne "core_clk"} { continue }
    if {$gates > 0} { lappend gate_nets $net }
}
puts "place: [llength $gate_nets] core clock nets feed clock gates"

proc nearest_with_room {nets inst} {
    lassign [instance_place $inst] x y
    set best ""
    foreach net $nets {
        if {[load_count $net] >= 8} { continue }
        set distance ""
        foreach iterm [$net getITerms] {
            lassign [instance_place [$iterm getInst]] pin_x pin_y
            set reach [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance eq "" || $reach < $distance} { set distance $reach }
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "place: no clock net with room for [$inst getName]" }
    return [list $best [expr {$best_distance / double($::dbu)}]]
}

# Hook each new clock pin to the clock tree of its region
# A new clock gate joins the nearest net that feeds clock gates. The new
# free flops share a leaf buffer of their own on such a net, as the free
# flops of release 1.0 hang on leaf buffers beside the gates.
set hooked_nets {}
set free_flops {}
foreach inst [$block getInsts] {
    if {![is_new $inst]} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ne "NULL"} { continue }
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend free_flops $inst
        continue
    }
    lassign [nearest_with_room $gate_nets $inst] net distance
    $clock connect $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts [format "place: %s clocked from %s, %.0f um from its nearest pin" [$inst getName] [$net getName] $distance]
}
if {[llength $free_flops]} {
    set sum_x 0
    set sum_y 0
    foreach flop $free_flops {
        lassign [instance_place $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set leaf_master [[ord::get_db] findMaster $::env(ECO_LEAF_BUFFER)]
    set leaf_buffer [odb::dbInst_create $block $leaf_master mem_test_clock_leaf]
    $leaf_buffer setLocation [expr {$sum_x / [llength $free_flops]}] [expr {$sum_y / [llength $free_flops]}]
    $leaf_buffer setPlacementStatus PLACED
    dict set new_cells [$leaf_buffer getName] 1
    set leaf_net [odb::dbNet_create $block mem_test_clock_leaf_net]
    [$leaf_buffer findITerm X] connect $leaf_net
    foreach flop $free_flops { [$flop findITerm CLK] connect $leaf_net }
    lassign [nearest_with_room $gate_nets $leaf_buffer] net distance
    [$leaf_buffer findITerm A] connect $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts [format "place: %d free flops on a leaf buffer clocked from %s, %.0f um from its nearest pin" \
              [llength $free_flops] [$net getName] $distance]
}

# Build a tree under each new clock gate
set gated_nets {}
foreach inst [$block getInsts] {
    if {[is_new $inst] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
build_clock_trees $::env(CTS_SKEW_BOUND) {*}$::env(CTS_ARGS) -clk_nets [lmap net $gated_nets { $net getName }]
set tree_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set new_cells [$inst getName] 1
        incr tree_cells
    }
}
puts "place: $tree_cells clock tree cells under [llength $gated_nets] new clock gates"
legalize_new_cells

# Hold the trunks to Metal4 and Metal5 at double width and spacing
set trunk_names {}
foreach net [clock_trunk_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_names [$net getName]
}
hold_trunk_layers [get_nets $trunk_names] $::env(TRUNK_LAYERS)
puts "place: [llength $trunk_names] trunk nets"

# Stitch the new flops into the core chain that passes nearest
# They go in as one run, in serpentine order, between two core flops of
# one chain, so no chain mixes clocks.
set ordered [scan_serpentine [dict values $new_flops] [expr {round(20 * $dbu)}]]
lassign [instance_place [lindex $ordered 0]] first_x first_y
set best ""
foreach inst [$block getInsts] {
    if {[is_new $inst] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
    if {[scan_clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} { continue }
    set scan_net [[$inst findITerm SCD] getNet]
    lassign [scan_data_driver $scan_net] kind source
    if {$kind ne "inst" || ![string match sg13g2_sdf* [[$source getMaster] getName]]} { continue }
    if {[scan_clock_root [[$source findITerm CLK] getNet]] ne "core_clk"} { continue }
    lassign [instance_place $inst] x y
    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
    }
}
set chain_in [[$best findITerm SCD] getNet]
set previous $chain_in
foreach flop $ordered {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [scan_output_net $block $flop Q]
}
[$best findITerm SCD] disconnect
[$best findITerm SCD] connect $previous
if {[$chain_in getWire] ne "NULL"} { odb::dbWire_destroy [$chain_in getWire] }
puts "place: [llength $ordered] new flops stitched in ahead of [$best getName]"

# List every added cell for the later stages
set list_file [open $stage_dir/added_cells.txt w]
puts $list_file [join [lsort [dict keys $new_cells]] \n]
close $list_file

global_connect
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
