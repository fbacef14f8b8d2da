# Scan flops and chains

# Plain flop masters and their scan twins
set ::scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove tie cells left without loads
proc scan_remove_idle_ties {block} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} { continue }
        set busy 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set busy 1 }
        }
        if {!$busy} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Swap every flop for its scan twin, shift enable on scan_en
# Until the chains are stitched, each flop shifts its own output, so every
# scan data pin has a driver and a legal net.
proc scan_swap_flops {block} {
    set db [ord::get_db]
    set scan_en [scan_port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master_name]} { continue }
        set twin [$db findMaster [dict get $::scan_twins $master_name]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_en
        [$scan_inst findITerm SCD] connect [scan_output_net $block $scan_inst Q]
        incr swapped
    }
    set left 0
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_(df|dl)} [[$inst getMaster] getName]]} { incr left }
    }
    puts "scan: $swapped flops swapped for scan flops, $left plain flops or latches left"
    if {$left > 0} { error "scan: flops or latches without a scan twin" }
    return $swapped
}

# Follow a clock net back to its port through buffers and clock gates
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {gcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Driver of a data net, through plain buffers
proc scan_data_driver {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list none ""] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_buf_} $master]} {
            set net [[$inst findITerm A] getNet]
            if {$net eq "NULL"} { return [list none ""] }
            continue
        }
        if {[string match sg13g2_tie* $master]} { return [list constant ""] }
        return [list inst $inst]
    }
    return [list none ""]
}

# Order flops in bands of rows, turning at each band
proc scan_serpentine {flops band} {
    # Take the flops behind one clock gate together where asked
    # A link between flops under different gates crosses their clock
    # branches, whose skew the hold repair pads. Each gate's flops in a band
    # then take the mean place of the group, and ungated flops their own.
    set group_x [dict create]
    if {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)} {
        set sums [dict create]
        foreach flop $flops {
            set clock [[[$flop findITerm CLK] getNet] getName]
            if {[scan_clock_root [[$flop findITerm CLK] getNet]] eq $clock} { continue }
            lassign [$flop getLocation] x y
            set group [list [expr {int($y / $band)}] $clock]
            dict lappend sums $group $x
        }
        dict for {group xs} $sums {
            dict set group_x $group [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        }
    }
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int($y / $band)}]
        set clock [[[$flop findITerm CLK] getNet] getName]
        set place $x
        if {[dict exists $group_x [list $row $clock]]} { set place [dict get $group_x [list $row $clock]] }
        set key [expr {$row % 2 ? -$place : $place}]
        set within [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $clock $within $flop]
    }
    if {[dict size $group_x]} { set keyed [lsort -index 2 [lsort -integer -index 3 $keyed]] }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 4]
    }
    return $ordered
}

# Stitch the chains by placement
proc scan_stitch {block core_chains band_um} {
    set band [expr {int($band_um * [$block getDbUnitsPerMicron])}]
    set scan_en [scan_port_net $block scan_en]

    # Sort the scan flops by clock domain
    set domain [dict create]
    set roots [dict create]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
        set clock_net [[$inst findITerm CLK] getNet]
        set net_name [$clock_net getName]
        if {![dict exists $roots $net_name]} {
            dict set roots $net_name [scan_clock_root $clock_net]
        }
        set root [dict get $roots $net_name]
        if {$root ni {core_clk link_clk}} { error "scan: [$inst getName] clock not traced to a clock port ($root)" }
        dict set domain $inst $root
        lappend flops $inst
    }

    # Mark synchronizer first stages, which no chain may end on
    set first_stage [dict create]
    foreach flop $flops {
        lassign [scan_data_driver [[$flop findITerm D] getNet]] kind source
        if {$kind eq "constant" || $kind eq "port"} {
            dict set first_stage $flop 1
        } elseif {$kind eq "inst" && [dict exists $domain $source]
                  && [dict get $domain $source] ne [dict get $domain $flop]} {
            dict set first_stage $flop 1
        }
    }
    puts "scan: [dict size $first_stage] flops taken as possible synchronizer first stages"

    # Split the core flops into strips of equal count from west to east
    set core_flops {}
    set link_flops {}
    foreach flop $flops {
        if {[dict get $domain $flop] eq "core_clk"} { lappend core_flops $flop } else { lappend link_flops $flop }
    }
    set keyed {}
    foreach flop $core_flops { lappend keyed [list [lindex [$flop getLocation] 0] $flop] }
    set core_flops {}
    foreach item [lsort -integer -index 0 $keyed] { lappend core_flops [lindex $item 1] }
    set chains {}
    set count [llength $core_flops]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [scan_serpentine [lrange $core_flops $first $last] $band]
    }
    lappend chains [scan_serpentine $link_flops $band]

    # Wire each chain from scan_in to scan_out
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        set members [lindex $chains $chain]
        if {[llength $members] == 0} { error "scan: chain $chain is empty" }

        # Keep a synchronizer first stage off the end of the chain
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stage [lindex $members $index]]} { break }
        }
        if {$index < 0} { error "scan: chain $chain holds only synchronizer first stages" }
        set tail [lindex $members $index]
        set members [concat [lreplace $members $index $index] [list $tail]]

        set previous [scan_port_net $block "scan_in\[$chain\]"]
        foreach flop $members {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [scan_output_net $block $flop Q]
        }
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
        $out_port connect $previous
        puts "scan: chain $chain [dict get $domain $tail] [llength $members] flops, ends on [$tail getName]"
    }

    # Tie every clock gate's test enable to scan_en
    set gates 0
    foreach inst [$block getInsts] {
        set test_enable [$inst findITerm SCE]
        if {$test_enable eq "NULL" || [string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
        if {[$test_enable getNet] ne $scan_en} {
            $test_enable disconnect
            $test_enable connect $scan_en
        }
        incr gates
    }
    puts "scan: $gates clock gates take scan_en on SCE"
    foreach inst [$block getInsts] {
        if {[string match sg13g2_lgcp* [[$inst getMaster] getName]]} {
            error "scan: clock gate [$inst getName] has no test enable"
        }
    }
    puts "scan: [scan_remove_idle_ties $block] idle tie cells removed"
}
