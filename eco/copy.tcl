# Memory test ECO: copy the changed cones into the routed database

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

read_stage $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Take out the fill, which the final stage places again
remove_fillers

# Note every cell of the routed database
set base_cells [dict create]
foreach inst [$block getInsts] { dict set base_cells [$inst getName] 1 }
set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc instance_place {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

# Pick the net among equal candidates whose driver stands nearest
proc nearest_net {candidates x y} {
    set best ""
    set best_distance ""
    foreach name $candidates {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "eco: no net $name" }
        set distance 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [instance_place [$iterm getInst]] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            }
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Escape bus brackets in new names, as the database holds the names it read
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists" }
    odb::dbNet_create $::block [db_name $name]
}

# Create a cell at its estimated place and join its pins
proc eco_cell {name master_name x y connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    if {$inst eq "NULL"} { error "eco: cannot create $name" }
    set x [expr {round($x * $::dbu)}]
    set y [expr {round($y * $::dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin candidates} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
        set net [nearest_net $candidates $x $y]
        $iterm connect $net
        touch $net
    }
    return $inst
}

# Registers and clock gates take their clock and scan pins in the next stage
proc eco_register {name master_name x y connections} {
    set inst [eco_cell $name $master_name $x $y $connections]
    set test_enable [$inst findITerm SCE]
    if {$test_enable ne "NULL" && ![string match sg13g2_*df* $master_name]} {
        $test_enable connect [[$::block findBTerm scan_en] getNet]
    }
}

# Move a pin of an unchanged cell onto its new cone
proc eco_hook {name pin candidates} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lassign [instance_place $inst] x y
    set net [nearest_net $candidates $x $y]
    $iterm disconnect
    $iterm connect $net
    touch $old
    touch $net
}

proc eco_clock {name pin kind net_name} {
    if {$kind eq "net"} {
        set net [$::block findNet $net_name]
        [[$::block findInst $name] findITerm $pin] connect $net
        touch $net
    }
}

# Apply the edits that the cone comparison wrote
source $::env(ECO_EDITS)

# Sweep the gates that drive nothing any more
# Antenna diodes are no loads. Registers, clock gates, macros and clock
# buffers are never swept, because a sweep only follows dead data logic.
proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

set removed {}
set sweep_round 0
while 1 {
    incr sweep_round
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![regexp {^sg13g2_(inv|buf|dlygate|nand|nor|and|or|xor|xnor|a2|o2|mux|tie)} $master_name]} { continue }
        set outputs 0
        set busy 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [loads_of $net] > 0} { set busy 1 }
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set busy 1 }
        }
        if {$outputs > 0 && !$busy} { lappend dead $inst }
    }
    if {[llength $dead] == 0} { break }
    foreach inst $dead {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            $iterm disconnect
            touch $net
        }
        odb::dbInst_destroy $inst
        if {[dict exists $base_cells $name]} { lappend removed $name }
    }
}

# Drop nets left with no driver and no load, and their diodes
set dropped_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[llength [$net getBTerms]] > 0} { continue }
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers == 0 || [loads_of $net] == 0} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
                if {[dict exists $base_cells [$inst getName]]} { lappend removed [$inst getName] }
                odb::dbInst_destroy $inst
            }
        }
        if {$drivers == 0 && [llength [$net getITerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
            incr dropped_nets
        }
    }
}

# Take the wires off every net whose pins changed
set unrouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $base_cells [$inst getName]]} { lappend added [$inst getName] }
}
puts "copy: [llength $added] cells added, [llength $removed] cells removed in $sweep_round sweep rounds, $dropped_nets nets dropped"
puts "copy: [dict size $touched] nets touched, $unrouted of them lost their wires"

set list_file [open $stage_dir/removed_cells.txt w]
puts $list_file [join [lsort $removed] \n]
close $list_file
set list_file [open $stage_dir/added_cells.txt w]
puts $list_file [join [lsort $added] \n]
close $list_file

write_db $stage_dir/$design.odb
