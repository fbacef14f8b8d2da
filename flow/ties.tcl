# SRAM tie groups

# Give the tied SRAM pins shared tie cells beside them
# Synthesis groups tied pins in netlist order, so a tie net can run from
# one SRAM to another, and the repair then gives every such pin a tie cell
# of its own. Here the tied pins of each SRAM edge are taken in order along
# the edge and split into groups of nearby pins of one level, at most
# SRAM_TIE_FANOUT pins and SRAM_TIE_SPAN um long. Each group gets one tie
# cell outside the edge at its middle pin, and its net is marked dont_touch
# so that no later repair splits it again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_masters [dict create hi [[ord::get_db] findMaster sg13g2_tiehi] lo [[ord::get_db] findMaster sg13g2_tielo]]
set tie_pins [dict create hi L_HI lo L_LO]
set span_limit [expr {round($::env(SRAM_TIE_SPAN) * $dbu)}]
set gap_limit [expr {round($::env(SRAM_TIE_GAP) * $dbu)}]
set old_drivers {}

# Find the level of a net that a tie cell drives, through buffers and inverters
proc constant_level {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_tie(hi|lo)$} $master -> level]} { return [list $level $driver] }
        if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} { return {} }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} { return {} }
        set upstream [constant_level $input]
        if {![llength $upstream]} { return {} }
        lassign $upstream level
        if {$kind eq "inv"} { set level [expr {$level eq "hi" ? "lo" : "hi"}] }
        return [list $level $driver]
    }
    return {}
}
set new_ties 0
set grouped_pins 0

foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
    set box [$sram getBBox]
    set pins [dict create hi {} lo {}]

    # Collect the tied input pins with their positions along the edge
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} { continue }
        set constant [constant_level $net]
        if {![llength $constant]} { continue }
        lassign $constant level driver
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list \
            [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
            [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]] 0 0]
        set along [expr {$side in {west east} ? $y : $x}]
        dict lappend pins $level [list $along $x $y $side $iterm]
        lappend old_drivers $driver
        $iterm disconnect
    }

    # Split each level into groups of nearby pins
    # Two pins of one group stay SRAM_TIE_GAP um apart at least: where the
    # router joins neighbouring pins of one net directly, it leaves a notch
    # against the pin shapes that breaks the kit's Metal2 spacing rule.
    dict for {level entries} $pins {
        set groups {}
        set open {}
        foreach entry [lsort -integer -index 0 $entries] {
            set along [lindex $entry 0]
            set chosen -1
            set index 0
            foreach group $open {
                if {$along - [lindex $group end 0] >= $gap_limit && $along - [lindex $group 0 0] <= $span_limit} {
                    set chosen $index
                    break
                }
                incr index
            }
            if {$chosen < 0} {
                lappend open [list $entry]
            } else {
                lset open $chosen [concat [lindex $open $chosen] [list $entry]]
            }

            # Close the groups that are full or that no later pin can join
            set still {}
            foreach group $open {
                if {[llength $group] == $::env(SRAM_TIE_FANOUT) || $along - [lindex $group 0 0] > $span_limit} {
                    lappend groups $group
                } else {
                    lappend still $group
                }
            }
            set open $still
        }
        lappend groups {*}$open

        # Place one tie cell beside the middle pin of each group
        foreach group $groups {
            incr new_ties
            set name sram_tie_$new_ties
            set tie [odb::dbInst_create $block [dict get $tie_masters $level] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm [dict get $tie_pins $level]] connect $net
            foreach entry $group { [lindex $entry 4] connect $net }
            lassign [lindex $group [expr {[llength $group] / 2}]] along x y side
            set master [dict get $tie_masters $level]
            set gap [expr {round($::env(MACRO_ROW_HALO) * $dbu)}]
            switch $side {
                west  { set x [expr {[$box xMin] - $gap - [$master getWidth]}] }
                east  { set x [expr {[$box xMax] + $gap}] }
                south { set y [expr {[$box yMin] - $gap - [$master getHeight]}] }
                north { set y [expr {[$box yMax] + $gap}] }
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            $net setDoNotTouch 1
            incr grouped_pins [llength $group]
        }
    }
}

# Remove the ties and buffers that no longer drive anything
set removed 0
while {[llength $old_drivers]} {
    set upstream {}
    foreach driver [lsort -unique $old_drivers] {
        set output ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output ne "" && $output ne "NULL" && [llength [$output getITerms]] > 1} { continue }
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set net [$input getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend upstream [$iterm getInst] }
            }
        }
        odb::dbInst_destroy $driver
        if {$output ne "" && $output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
    }
    set old_drivers $upstream
}
global_connect
puts "ties: $grouped_pins tied SRAM pins on $new_ties shared tie cells, $removed ties and buffers removed"
