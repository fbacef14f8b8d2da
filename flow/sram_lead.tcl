# SRAM clock lead of the 125 MHz grade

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

# Place a buffer at the middle of its loads
proc centre_on_loads {inst} {
    set x 0
    set y 0
    set count 0
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} { continue }
        foreach iterm [[$out getNet] getITerms] {
            if {![$iterm isInputSignal]} { continue }
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            incr count
        }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
}

set lead_buffers {}
set branches [dict create]
# Give each bank's rd_q flops and SRAM clock pins a branch of their own
# Each SRAM clock pin then leads its own rd_q flops by the branch and rd_q
# leaf delays less its own leaf's, while the rd_q flops stay near the flop
# mean, so the paths that start at rd_q keep their budget.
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
    # branch buffer takes that buffer's master and input, so the branch
    # lands where the parent's does, and it drives nothing but rd_q leaves.
    # Banks whose parents share a feed net share a branch while it has room
    # for their leaves, so that the feed net keeps within the fanout limit.
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $leaves]
    set leaf [$lead_block findInst [lindex $ranked 0]]
    set leaf_master [$leaf getMaster]
    if {$::env(SRAM_LEAD_LEAF_BUFFER) ne ""} { set leaf_master [[ord::get_db] findMaster $::env(SRAM_LEAD_LEAF_BUFFER)] }
    foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set parent_net [$iterm getNet] } }
    foreach iterm [$parent_net getITerms] { if {[$iterm isOutputSignal]} { set parent_buffer [$iterm getInst] } }
    foreach iterm [$parent_buffer getITerms] { if {[$iterm isInputSignal]} { set feed [$iterm getNet] } }
    set leaf_count [expr {([llength $flops] + 7) / 8}]
    set key [$feed getName]
    if {[dict exists $branches $key] && [dict get $branches $key leaves] + $leaf_count <= 8} {
        set parent [dict get $branches $key net]
        set pin_net [dict get $branches $key pins]
        dict set branches $key leaves [expr {[dict get $branches $key leaves] + $leaf_count}]
    } else {
        set branch_master [$parent_buffer getMaster]
        if {$::env(SRAM_LEAD_BRANCH_BUFFER) ne ""} { set branch_master [[ord::get_db] findMaster $::env(SRAM_LEAD_BRANCH_BUFFER)] }
        set branch [odb::dbInst_create $lead_block $branch_master "sram_lead_${bank}_branch"]
        $branch setPlacementStatus PLACED
        set parent [odb::dbNet_create $lead_block "sram_lead_${bank}_branch_clk"]
        $parent setSigType CLOCK
        foreach iterm [$branch getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $feed }
            if {[$iterm isOutputSignal]} { $iterm connect $parent }
        }

        # Give the SRAM clock pins a leaf buffer of their own beside the branch
        # The pins are on Metal2 under the macro's obstruction, where a trunk
        # net has no via stack, so they must sit on a leaf net. The leaf
        # takes the branch's input, so the pins lead the rd_q flops by the
        # branch and rd_q leaf delays less their own leaf's.
        set pin_buffer [odb::dbInst_create $lead_block [[ord::get_db] findMaster $::env(SRAM_LEAD_PIN_BUFFER)] "sram_lead_${bank}_pins"]
        $pin_buffer setPlacementStatus PLACED
        set pin_net [odb::dbNet_create $lead_block "sram_lead_${bank}_pins_clk"]
        $pin_net setSigType CLOCK
        foreach iterm [$pin_buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $feed }
            if {[$iterm isOutputSignal]} { $iterm connect $pin_net }
        }
        dict set branches $key [dict create net $parent pins $pin_net leaves $leaf_count]
        lappend lead_buffers $branch $pin_buffer
    }
    puts [format "sram_lead: bank %d, %d rd_q flops were on %d leaf buffers, branch %s from %s beside %s" \
              $bank [llength $flops] [dict size $leaves] [$parent getName] [$feed getName] [$parent_buffer getName]]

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

    foreach pin $pins {
        $pin disconnect
        $pin connect $pin_net
    }
}
# Keep each feed net within the fanout limit
# The branch and the pin leaf add two loads to the net that fed the leaves'
# parent. Where that passes the limit, the two nearest other loads of the
# net move behind a buffer of their own, one more level for their sinks.
if {$::env(SRAM_LEAD_FANOUT_LIMIT) ne ""} {
    set split 0
    foreach key [dict keys $branches] {
        set feed [$lead_block findNet $key]
        while {1} {
            set loads {}
            set others {}
            foreach iterm [$feed getITerms] {
                if {![$iterm isInputSignal]} { continue }
                lappend loads $iterm
                if {![string match sram_lead_* [[$iterm getInst] getName]]} { lappend others $iterm }
            }
            if {[llength $loads] <= $::env(SRAM_LEAD_FANOUT_LIMIT) || [llength $others] < 2} { break }
            set best ""
            foreach first $others {
                lassign [$first getAvgXY] found x1 y1
                foreach second $others {
                    if {$second eq $first} { continue }
                    lassign [$second getAvgXY] found x2 y2
                    set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $first $second] }
                }
            }
            set name "sram_lead_feed_[incr split]"
            set buffer [odb::dbInst_create $lead_block [[ord::get_db] findMaster $::env(SRAM_LEAD_BRANCH_BUFFER)] $name]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $lead_block "${name}_clk"]
            $net setSigType CLOCK
            foreach iterm [$buffer getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $feed }
                if {[$iterm isOutputSignal]} { $iterm connect $net }
            }
            foreach iterm [lrange $best 1 2] {
                $iterm disconnect
                $iterm connect $net
            }
            lappend lead_buffers $buffer
            puts "sram_lead: [$feed getName] over the fanout limit, two of its loads moved behind $name"
        }
    }
}
foreach inst $lead_buffers { centre_on_loads $inst }
global_connect
puts "sram_lead: [remove_dead_clock_buffers $lead_block] clock buffers left without loads removed"
estimate_parasitics -placement

# Size each branch for a lead near the target
# A stronger branch shortens the lead. Each branch takes the size whose
# least lead over its banks' rd_q flops comes nearest the target, within
# the greatest lead that the stage accepts.
proc lead_range {block banks} {
    set least 1e9
    set greatest -1e9
    foreach bank $banks {
        set pin [lead_arrival [[$block findInst "g_bank\[$bank\].u_pipeline.u_sram.u_macro"] findITerm A_CLK]]
        foreach inst [$block getInsts] {
            if {![lead_is_read_flop $inst $bank]} { continue }
            set arrival [lead_arrival [$inst findITerm CLK]]
            set least [expr {min($least, $arrival - $pin)}]
            set greatest [expr {max($greatest, $arrival - $pin)}]
        }
    }
    return [list $least $greatest]
}
if {$::env(SRAM_LEAD_TARGET) ne ""} {
    for {set bank 0} {$bank < 8} {incr bank} {
        set branch [$lead_block findInst "sram_lead_${bank}_branch"]
        if {$branch eq "NULL"} { continue }
        set banks [list $bank]
        if {[$lead_block findInst "sram_lead_[expr {$bank + 1}]_branch"] eq "NULL" && $bank % 2 == 0} { lappend banks [expr {$bank + 1}] }
        set chosen sg13g2_buf_16
        set best ""
        foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
            replace_cell [get_cells [$branch getName]] $size
            estimate_parasitics -placement
            lassign [lead_range $lead_block $banks] least greatest
            if {$::env(SRAM_CLOCK_LEAD_MAX) ne "" && $greatest > $::env(SRAM_CLOCK_LEAD_MAX)} { break }
            set distance [expr {abs($least - $::env(SRAM_LEAD_TARGET))}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set chosen $size
            }
        }
        replace_cell [get_cells [$branch getName]] $chosen
        puts "sram_lead: branch [$branch getName] of banks $banks is $chosen"
    }
    estimate_parasitics -placement
}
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
    set least [expr {[tcl::mathfunc::min {*}$flop_arrivals] - $pin}]
    puts [format "sram_lead: bank %d, SRAM clock %.3f ns, rd_q %.3f to %.3f ns (mean %.3f), lead %.3f to %.3f ns" \
              $bank $pin [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals] \
              $mean $least [expr {[tcl::mathfunc::max {*}$flop_arrivals] - $pin}]]

    # Stop on a lead under the least that the stage accepts, or over the most
    if {$least < $::env(SRAM_CLOCK_OFFSET)} {
        error [format "sram_lead: bank %d leads its rd_q flops by %.3f ns, under %.3f ns" $bank $least $::env(SRAM_CLOCK_OFFSET)]
    }
    set greatest [expr {[tcl::mathfunc::max {*}$flop_arrivals] - $pin}]
    if {$::env(SRAM_CLOCK_LEAD_MAX) ne "" && $greatest > $::env(SRAM_CLOCK_LEAD_MAX)} {
        error [format "sram_lead: bank %d leads its rd_q flops by up to %.3f ns, over %.3f ns" $bank $greatest $::env(SRAM_CLOCK_LEAD_MAX)]
    }
}
