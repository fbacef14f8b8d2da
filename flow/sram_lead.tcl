# SRAM clock lead of the 125 MHz grade
#
# Each SRAM clock pin leads its own read-data flops (rd_q) by a planned
# offset, so that the SRAM read into rd_q gains that offset, while the rd_q
# flops stay on the block's tree near the mean arrival and the paths that
# start at rd_q keep their budget. The SRAM's clock pins and its rd_q flops
# split one level above the leaves: the pins hang on the net that feeds the
# leaf buffer of the bank's rd_q flops, so the launch and capture clocks
# share every buffer down to that net and only the leaf buffer and the wires
# after the split are unshared. The builder's own branch to the SRAM pins,
# left without loads, is removed.
#
# Sourced by the clock tree stage after the trees are built, with the
# parasitics estimated from placement. Sets sram_clock_pins and
# delay_buffers for the stage.

set lead_block [ord::get_db_block]

proc lead_arrival {iterm} {
    return [clock_edge_arrival [get_pins [$iterm getName]] max]
}

# Remove buffers left without loads, up the tree
proc remove_dead_clock_buffers {block} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { continue }
            set out ""
            set in ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set out $iterm }
                if {[$iterm isInputSignal]} { set in $iterm }
            }
            if {$out eq "" || [$out getNet] eq "NULL"} { continue }
            set net [$out getNet]
            if {[$net getName] in {core_clk link_clk}} { continue }
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_DIODE)} { incr loads }
            }
            if {[llength [$net getBTerms]]} { incr loads }
            if {$loads > 0} { continue }
            # Only clock buffers: the input net must be on a clock tree
            if {$in eq "" || [$in getNet] eq "NULL" || ![string match {*clk*} [[$in getNet] getName]] && ![string match {clknet*} [[$in getNet] getName]]} { continue }
            foreach iterm [$net getITerms] { $iterm disconnect }
            $out disconnect
            $in disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
    return $removed
}

# A bank's rd_q flop; the database's names escape their brackets
proc lead_is_read_flop {inst bank} {
    set name [string map {\\ {}} [$inst getName]]
    return [string equal -length [string length "g_bank\[$bank\].u_pipeline.rd_q\["] "g_bank\[$bank\].u_pipeline.rd_q\[" $name]
}

set sram_clock_pins {}
set delay_buffers 0
set lead_moves {}
set dbu [$lead_block getDbUnitsPerMicron]
for {set bank 0} {$bank < 8} {incr bank} {
    set sram [$lead_block findInst "g_bank\[$bank\].u_pipeline.u_sram.u_macro"]
    set pins {}
    foreach name {A_CLK B_CLK} {
        set iterm [$sram findITerm $name]
        if {[$iterm getNet] ne "NULL" && [lead_arrival $iterm] ne ""} { lappend pins $iterm }
    }

    # Find the bank's rd_q clock pins and the leaf buffers that drive them
    set leaves [dict create]
    set flops {}
    foreach inst [$lead_block getInsts] {
        if {![lead_is_read_flop $inst $bank]} { continue }
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked]} { continue }
            lappend flops [list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $iterm]
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { dict incr leaves [[$driver getInst] getName] }
            }
        }
    }

    # Branch off beside the leaves' parent, from the net that feeds it
    # The leaf that drives most of the flops names the parent buffer. The
    # bank's own branch buffer takes that buffer's master and input, so the
    # branch lands where the parent's does, and it drives nothing but the
    # bank's rd_q leaves and SRAM clock pins.
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaves]
    set leaf [$lead_block findInst [lindex $ranked 0]]
    set leaf_master [$leaf getMaster]
    foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set parent_net [$iterm getNet] } }
    foreach iterm [$parent_net getITerms] { if {[$iterm isOutputSignal]} { set parent_buffer [$iterm getInst] } }
    foreach iterm [$parent_buffer getITerms] { if {[$iterm isInputSignal]} { set feed [$iterm getNet] } }
    set x 0
    set y 0
    foreach member $flops {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
    }
    set branch [odb::dbInst_create $lead_block [$parent_buffer getMaster] "sram_lead_${bank}_branch"]
    $branch setLocation [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
    $branch setPlacementStatus PLACED
    set parent [odb::dbNet_create $lead_block "sram_lead_${bank}_branch_clk"]
    $parent setSigType CLOCK
    foreach iterm [$branch getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $feed }
        if {[$iterm isOutputSignal]} { $iterm connect $parent }
    }
    puts [format "sram_lead: bank %d, %d rd_q flops were on %d leaf buffers, branch %s from %s beside %s" \
              $bank [llength $flops] [dict size $leaves] [[$parent_buffer getMaster] getName] [$feed getName] [$parent_buffer getName]]

    # Give the rd_q flops leaf buffers of their own, eight flops each along the row they stand in
    set xs [lmap member $flops { lindex $member 0 }]
    set ys [lmap member $flops { lindex $member 1 }]
    set along [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set flops [lsort -integer -index $along $flops]
    set group 0
    for {set first 0} {$first < [llength $flops]} {incr first 8} {
        set members [lrange $flops $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 0]
            incr y [lindex $member 1]
        }
        set name "sram_lead_${bank}_$group"
        set buffer [odb::dbInst_create $lead_block $leaf_master $name]
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $lead_block "${name}_clk"]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $parent }
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach member $members {
            set iterm [lindex $member 2]
            $iterm disconnect
            $iterm connect $net
        }
        incr group
    }

    # Hang the SRAM clock pins on the split net
    foreach pin $pins {
        $pin disconnect
        $pin connect $parent
        lappend sram_clock_pins [$pin getName]
    }
    lappend lead_moves $bank [$parent getName]
}
global_connect
puts "sram_lead: [remove_dead_clock_buffers $lead_block] clock buffers left without loads removed"
estimate_parasitics -placement
for {set bank 0} {$bank < 8} {incr bank} {
    set sram [$lead_block findInst "g_bank\[$bank\].u_pipeline.u_sram.u_macro"]
    set flop_arrivals {}
    foreach inst [$lead_block getInsts] {
        if {![lead_is_read_flop $inst $bank]} { continue }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} { lappend flop_arrivals [lead_arrival $iterm] }
        }
    }
    set pin [lead_arrival [$sram findITerm A_CLK]]
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    set loads 0
    foreach iterm [[$lead_block findNet [dict get $lead_moves $bank]] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    puts [format "sram_lead: bank %d, split net drives %d pins" $bank $loads]
    puts [format "sram_lead: bank %d, SRAM clock %.3f ns on %s, rd_q %.3f to %.3f ns (mean %.3f), lead %.3f to %.3f ns" \
              $bank $pin [dict get $lead_moves $bank] [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] \
              $mean [expr {[tcl::mathfunc::min {*}$flop_arrivals] - $pin}] [expr {[tcl::mathfunc::max {*}$flop_arrivals] - $pin}]]
}
