# Reset release tree

# Split placed items {x y key} into groups of at most size
# Each split cuts the items across the longer side of their box, and the
# two parts take shares of the groups in proportion to their items, so the
# groups of a level hold nearly equal numbers. Ties sort by key, which
# keeps the split the same from run to run.
proc reset_tree_split {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] [lsort -index 2 $items]]]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {($count * ($groups / 2) + $groups - 1) / $groups}]
    return [concat [reset_tree_split [lrange $sorted 0 $first-1] $size] \
                   [reset_tree_split [lrange $sorted $first end] $size]]
}

# Find the mean place of a group's items
proc reset_tree_centre {group} {
    set count [expr {double([llength $group])}]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / $count)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / $count)}]
    return [list $x $y]
}

# Find the free place in the rows nearest to a point
proc reset_tree_nearest_place {segments x y width} {
    set best ""
    foreach segment $segments {
        lassign $segment low high row_y site
        if {$high - $low < $width} { continue }
        set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set left [expr {$low + (($left - $low) / $site) * $site}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $row_y] }
    }
    if {$best eq ""} { error "reset_tree: no free row place for a buffer" }
    return [lrange $best 1 2]
}

# Read the worst slew and load of a net against their limits
# Each is returned as a share of its limit, with the worst pin.
proc reset_tree_net_limits {net_name} {
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -net $net -digits 4]
    if {![regexp {max slew\s+Pin\s+Limit\s+Slew\s+Slack\s+-+\s+(\S+)\s+([0-9.]+)\s+([0-9.]+)} $text -> slew_pin slew_limit slew]} {
        error "reset_tree: no slew check on net $net_name"
    }
    if {![regexp {max capacitance\s+Pin\s+Limit\s+Cap\s+Slack\s+-+\s+\S+\s+([0-9.]+)\s+([0-9.]+)} $text -> load_limit load]} {
        error "reset_tree: no load check on net $net_name"
    }
    return [list [expr {$slew / $slew_limit}] $slew $slew_pin [expr {$load / $load_limit}]]
}

# Build the release net of u_core_reset_sync as a planned buffer tree
# Each buffer gets the smallest size that keeps its slew under half the
# limit and its load under a tenth of the buffer's limit. A tree sized to
# the slew limit less the margin spends about 0.75 ns a level, and these
# rules about 0.35 ns. The load rule holds the long nets of the upper levels
# with stronger drivers, because the router's crosstalk repair finds them
# weakly held and cannot buffer them under dont_touch.
proc build_reset_tree {} {
    set block [ord::get_db_block]

    # Find the bypass mux by its A0 pin on release_n
    set release [$block findNet u_core_reset_sync.release_n]
    if {$release eq "NULL"} { error "reset_tree: no net u_core_reset_sync.release_n" }
    set mux ""
    foreach iterm [$release getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "A0" && [string match sg13g2_mux2_* [$master getName]]} {
            set mux [$iterm getInst]
        }
    }
    if {$mux eq ""} { error "reset_tree: no mux takes u_core_reset_sync.release_n on A0" }
    set mux_output [$mux findITerm X]
    puts "reset_tree: mux [$mux getName] ([[$mux getMaster] getName]) drives [[$mux_output getNet] getName]"
    lassign [$mux_output getAvgXY] found mux_x mux_y
    build_buffer_tree reset_tree [$mux_output getNet] $mux_x $mux_y \
        [expr {min(0.5, 1.0 - $::env(SLEW_MARGIN) / 100.0)}] [expr {min(0.1, 1.0 - $::env(CAP_MARGIN) / 100.0)}]
}

# Build the scan enable net as a planned buffer tree from its port
# The net is held constant in every timed mode, so only the limits bind.
# Each buffer gets the smallest size that keeps its slew and load under 60%
# of the limits, because routing adds load that no later repair can take
# off a held net. The clock gates' SCE pins stay on the port's net for
# design repair, because the clock tree stage moves the gates.
proc build_scan_enable_tree {} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm scan_en]
    if {$bterm eq "NULL"} { error "scan_enable_tree: no port scan_en" }
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]

    # Free the port of its case analysis while the tree is sized
    # The timer reports no slew on a net that is held constant.
    unset_case_analysis [get_ports scan_en]
    build_buffer_tree scan_enable_tree [$bterm getNet] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        0.6 0.6 1 sg13g2_slgcp_*
    set_case_analysis 0 [get_ports scan_en]
}

# Build a net as a buffer tree of fanout eight with its root at a point
# A net that breaks its limits with the largest buffer is left to design
# repair where allow_open is set, else the build stops.
proc build_buffer_tree {prefix root_net root_x root_y slew_share load_share {allow_open 0} {left_masters {}}} {
    set block [ord::get_db_block]
    set fanout 8
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

    # Collect the sinks behind the buffers already on the net
    set old_buffers {}
    set sinks {}
    set queue [list $root_net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
                lappend old_buffers [$inst getName]
                lappend queue [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    puts "$prefix: [llength $sinks] sinks behind [llength $old_buffers] buffers"
    if {[llength $sinks] < 2} { error "$prefix: the release net has [llength $sinks] sinks" }

    # Remove the old buffers by name
    # A remove_buffers call without names strips every buffer of the design,
    # clock trees included.
    if {[llength $old_buffers]} {
        remove_buffers [get_cells $old_buffers]
    }
    foreach iterm $sinks {
        if {[$iterm getNet] ne $root_net} {
            error "$prefix: sink [$iterm getName] is not on [$root_net getName] after the buffers went"
        }
    }

    # Leave the sinks of the masters named on the root net
    set kept {}
    foreach iterm $sinks {
        if {[string match $left_masters [[[$iterm getInst] getMaster] getName]] && $left_masters ne ""} { continue }
        lappend kept $iterm
    }
    if {[llength $kept] < [llength $sinks]} {
        puts "$prefix: [expr {[llength $sinks] - [llength $kept]}] sinks of $left_masters left on [$root_net getName]"
    }
    set sinks $kept

    # Cluster the sinks, then the buffers of each level, up to one root
    set items {}
    set handles [dict create]
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set key [$iterm getName]
        lappend items [list $x $y $key]
        dict set handles $key $iterm
    }
    set levels {}
    while {1} {
        set groups [reset_tree_split $items $fanout]
        set levels [linsert $levels 0 $groups]
        if {[llength $groups] == 1} { break }
        set items {}
        set index 0
        foreach group $groups {
            lappend items [list {*}[reset_tree_centre $group] [format "%d:%05d" [llength $levels] [incr index]]]
        }
    }
    set depth [llength $levels]

    # List the free row segments, outside macros and hard blockages
    set blockers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend blockers [$inst getBBox] }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend blockers [$blockage getBBox] }
    }
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set cuts {}
        foreach blocker $blockers {
            if {[$blocker yMin] < [$box yMax] && [$blocker yMax] > [$box yMin]} {
                lappend cuts [list [$blocker xMin] [$blocker xMax]]
            }
        }
        set low [$box xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut cut_low cut_high
            if {$cut_low > $low} { lappend segments [list $low [expr {min($cut_low, [$box xMax])}] [$box yMin] [[$row getSite] getWidth]] }
            set low [expr {max($low, $cut_high)}]
        }
        if {$low < [$box xMax]} { lappend segments [list $low [$box xMax] [$box yMin] [[$row getSite] getWidth]] }
    }

    # Make each level's buffers at their groups' centres, root first
    # Level 1 is driven by the root net and the last level drives the sinks.
    # Each buffer drives a net of its name with _out added, since a netlist
    # may not give a net and a cell one name.
    # A group's centre is the mean of its members, but the root stands at
    # the net's driver, so that a weak driver sees no long wire. Detailed
    # placement legalizes the buffers afterwards.
    set smallest [[ord::get_db] findMaster [lindex $sizes 0]]
    set names {}
    set level_names {}
    for {set level 1} {$level <= $depth} {incr level} {
        set groups [lindex $levels [expr {$level - 1}]]
        set made {}
        set number 0
        foreach group $groups {
            set name ${prefix}_L${level}_[incr number]
            lassign [reset_tree_centre $group] x y
            if {$level == 1} { lassign [list $root_x $root_y] x y }
            set inst [odb::dbInst_create $block $smallest $name]
            set net [odb::dbNet_create $block ${name}_out]
            lassign [reset_tree_nearest_place $segments $x $y [$smallest getWidth]] left bottom
            $inst setLocation $left $bottom
            $inst setPlacementStatus PLACED
            [$inst findITerm X] connect $net
            foreach item $group {
                set key [lindex $item 2]
                if {$level == $depth} {
                    set iterm [dict get $handles $key]
                    $iterm disconnect
                    $iterm connect $net
                } else {
                    dict set children $key $net
                }
            }
            if {$level == 1} {
                [$inst findITerm A] connect $root_net
            } else {
                set key [format "%d:%05d" [expr {$depth - $level + 1}] $number]
                [$inst findITerm A] connect [dict get $children $key]
            }
            lappend made $name
        }
        lappend names {*}$made
        lappend level_names $made
    }

    # Size each buffer with the smallest that keeps its slew and load under
    # their shares of the limits
    set choice [dict create]
    set open {}
    foreach name $names { dict set choice $name 0 }
    for {set round 1} {1} {incr round} {
        estimate_parasitics -placement
        set grown {}
        foreach name $names {
            lassign [reset_tree_net_limits ${name}_out] slew_ratio slew pin load_ratio
            if {$slew_ratio <= $slew_share && $load_ratio <= $load_share} { continue }
            set index [dict get $choice $name]
            if {$index == [llength $sizes] - 1} {
                if {!$allow_open} {
                    error "$prefix: $name breaks its limits as [lindex $sizes end]: slew $slew ns at $pin"
                }
                if {$name ni $open} {
                    lappend open $name
                    puts [format "%s: %s breaks its limits as %s (slew %.3f ns at %s), left to design repair" \
                              $prefix $name [lindex $sizes end] $slew $pin]
                }
                continue
            }
            dict set choice $name [incr index]
            replace_cell [get_cells $name] [lindex $sizes $index]
            lappend grown $name
        }
        if {![llength $grown]} { break }
    }

    # Check the root net, which sizing cannot change
    lassign [reset_tree_net_limits [$root_net getName]] slew_ratio slew pin load_ratio
    if {!$allow_open && ($slew_ratio > $slew_share || $load_ratio > $load_share)} {
        error "$prefix: the root net [$root_net getName] breaks its limits: slew $slew ns at $pin"
    }

    # Keep later repairs off the tree
    # The repairs leave a dont_touch net and its buffers as they are, but they
    # may still size the mux and the flops. The mux's net is held too, so that
    # no repair puts a buffer ahead of the root.
    set held [lmap name $names { if {$name in $open} { continue } ; set name }]
    set_dont_touch [get_cells $held]
    set root_held [expr {[llength $open] ? {} : [list [string map {[ \\[ ] \\]} [$root_net getName]]]}]
    set_dont_touch [get_nets [concat [lmap name $held { set name ${name}_out }] $root_held]]

    # Report depth, sizes and the worst slew
    set worst {0.0 0.0 none}
    foreach name [concat [list [$root_net getName]] [lmap name $names { set name ${name}_out }]] {
        lassign [reset_tree_net_limits $name] slew_ratio slew pin
        if {$slew_ratio > [lindex $worst 0]} { set worst [list $slew_ratio $slew $pin] }
    }
    for {set level 1} {$level <= $depth} {incr level} {
        set count [dict create]
        foreach name [lindex $level_names [expr {$level - 1}]] {
            dict incr count [lindex $sizes [dict get $choice $name]]
        }
        puts "$prefix: level $level, [join [lmap {size number} $count { format "%d x %s" $number $size }] {, }]"
    }
    set total [dict create]
    foreach size $sizes {
        set number [llength [lsearch -all [dict values $choice] [lsearch $sizes $size]]]
        if {$number} { dict set total $size $number }
    }
    puts "$prefix: depth $depth, [llength $names] buffers for [llength $sinks] sinks, [llength $open] nets left to repair:\
          [join [lmap {size number} $total { format "%d x %s" $number $size }] {, }]"
    puts [format "$prefix: worst slew %.3f ns at %s, %.0f%% of its limit, sized in %d rounds" \
              [lindex $worst 1] [lindex $worst 2] [expr {100 * [lindex $worst 0]}] $round]
}

# Size the buffers of a planned tree again where placement moved them
# The tree was sized on the first placement. Its buffers keep their
# dont_touch mark, which is lifted only while a buffer grows.
proc resize_buffer_tree {prefix slew_share load_share} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set names [lmap cell [get_cells -quiet ${prefix}_L*] { get_full_name $cell }]
    if {![llength $names]} { error "$prefix: no tree to size" }
    set grown 0
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        set changed 0
        foreach name $names {
            lassign [reset_tree_net_limits ${name}_out] slew_ratio slew pin load_ratio
            if {$slew_ratio <= $slew_share && $load_ratio <= $load_share} { continue }
            set cell [get_cells $name]
            set index [lsearch $sizes [get_property $cell ref_name]]
            if {$index < 0 || $index == [llength $sizes] - 1} { continue }
            unset_dont_touch $cell
            replace_cell $cell [lindex $sizes [incr index]]
            set_dont_touch $cell
            incr changed
        }
        incr grown $changed
        if {!$changed} { break }
    }
    puts "$prefix: $grown buffers grown after placement"
}
