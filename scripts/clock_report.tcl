# Core clock skew and insertion delay

# Limits of the specification
set skew_limit 0.6
set insertion_limit 2.7
set lead_limit 0.1

# Inputs, by default the final layout's netlist and parasitics
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
set corner $::env(CLOCK_CORNER)
set netlist [setting CLOCK_NETLIST build/flim_engine/final/flim_engine.v]
set spef [setting CLOCK_SPEF [expr {[info exists ::env(CLOCK_NETLIST)] ? "none" : "build/flim_engine/final/flim_engine.spef"}]]
set sdc [setting CLOCK_SDC constraints/func.sdc]
set top [setting CLOCK_TOP flim_engine]
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set sram_pins 16
if {[info exists ::env(CLOCK_SRAM_PINS)]} { set sram_pins $::env(CLOCK_SRAM_PINS) }

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

# SRAM lead rule
# CLOCK_LEAD_WINDOW "min max" (ns) replaces the lead limit over the median
# flop with a window on each SRAM clock pin's lead over its own bank's rd_q
# flops. The window is judged at the slow corner only, where the read into
# rd_q needs the lead, and the other corner reports the leads.
set lead_window [setting CLOCK_LEAD_WINDOW ""]
if {$lead_window ne ""} {
    lassign $lead_window lead_min lead_max
    if {[llength $lead_window] != 2 || ![string is double -strict $lead_min] || ![string is double -strict $lead_max]
        || $lead_min > $lead_max} {
        fail "CLOCK_LEAD_WINDOW must give the smallest and largest lead in ns, not '$lead_window'"
    }
}

# Read the corner's views, the netlist and the parasitics
foreach lib $::env(CLOCK_LIBS) {
    if {![file readable $lib]} { fail "no Liberty file $lib" }
    read_liberty $lib
}
if {![file readable $netlist]} { fail "no netlist $netlist" }
read_verilog $netlist
link_design $top
# A netlist given without parasitics is timed without wires
if {$spef eq "none"} {
    puts "clock_report: $corner: no parasitics, wires are not counted"
} elseif {[file readable $spef]} {
    puts "clock_report: $corner: parasitics from $spef"
    read_spef $spef
} else {
    fail "$corner: no parasitics $spef"
}

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null

# Collect the clock arrival at each sink
proc sink_arrivals {clock_name} {
    global sram_masters
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {$cell in $sram_masters} { continue }
        dict set flops [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    if {$clock_name eq "core_clk"} {
        foreach instance [get_cells *] {
            if {[get_property $instance ref_name] ni $sram_masters} { continue }
            foreach pin [get_pins -of_objects $instance] {
                if {[get_property $pin lib_pin_name] in {A_CLK B_CLK}} {
                    dict set srams [get_full_name $pin] [get_property $pin arrival_max_rise]
                }
            }
        }
    }
    return [list $flops $srams]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# SRAM clock pins against their own bank's rd_q flops
proc read_flop_leads {flops srams} {
    global corner lead_min lead_max
    set bank_flops {}
    foreach {pin value} $flops {
        if {[regexp {^g_bank\[(\d+)\]\.u_pipeline\.rd_q\[\d+\][^/]*/} [string map {\\ {}} $pin] -> bank]} {
            dict lappend bank_flops $bank $value
        }
    }
    set judged [expr {$corner eq "slow"}]
    set outside {}
    foreach {pin value} $srams {
        set name [string map {\\ {}} $pin]
        if {![regexp {^g_bank\[(\d+)\]\.} $name -> bank]} { fail "$corner: SRAM clock pin $name is in no bank" }
        set arrivals [expr {[dict exists $bank_flops $bank] ? [dict get $bank_flops $bank] : {}}]
        if {[llength $arrivals] != 32} { fail "$corner: bank $bank has [llength $arrivals] rd_q flops, 32 expected" }
        set leads [lmap arrival $arrivals { expr {$arrival - $value} }]
        set smallest [tcl::mathfunc::min {*}$leads]
        set largest [tcl::mathfunc::max {*}$leads]
        if {!$judged} {
            set verdict "not judged at $corner"
        } elseif {$smallest < $lead_min || $largest > $lead_max} {
            set verdict FAIL
            lappend outside $name
        } else {
            set verdict pass
        }
        puts [format "clock_report: %s: SRAM %s at %.3f ns, lead over its 32 rd_q %.3f to %.3f ns (window %s to %s): %s" \
                  $corner $name $value $smallest $largest $lead_min $lead_max $verdict]
    }
    if {![llength $outside]} { return {} }
    return [list [format "%s SRAM lead outside the window %s to %s ns at %d of %d pins, first %s" \
                      $corner $lead_min $lead_max [llength $outside] [dict size $srams] [lindex $outside 0]]]
}

set failures {}
foreach clock_name {core_clk link_clk} {
    lassign [sink_arrivals $clock_name] flops srams
    if {[dict size $flops] == 0} { fail "$corner: no register sinks on $clock_name" }
    set values [concat [dict values $flops] [dict values $srams]]
    foreach value $values {
        if {![string is double -strict $value]} { fail "$corner: a $clock_name sink has no arrival ($value)" }
    }
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set skew [expr {$latest - $earliest}]
    puts [format "clock_report: %s: %s %d flop and %d SRAM clock pins, insertion %.3f to %.3f ns, skew %.3f ns" \
              $corner $clock_name [dict size $flops] [dict size $srams] $earliest $latest $skew]
    if {$clock_name ne "core_clk"} { continue }

    # Name the extreme sinks
    set named {}
    foreach {pin value} [concat $flops $srams] {
        foreach {label extreme} [list latest $latest earliest $earliest] {
            if {$value == $extreme && $label ni $named} {
                puts "clock_report: $corner: $label sink $pin $value"
                lappend named $label
            }
        }
    }
    if {$skew > $skew_limit} { lappend failures [format "%s core_clk skew %.3f > %.1f ns" $corner $skew $skew_limit] }
    if {$latest > $insertion_limit} {
        lappend failures [format "%s core_clk insertion %.3f > %.1f ns" $corner $latest $insertion_limit]
    }

    # SRAM clock pins
    if {[dict size $srams] != $sram_pins} {
        lappend failures "$corner: [dict size $srams] SRAM clock pins, $sram_pins expected"
    }
    if {$lead_window ne ""} {
        set failures [concat $failures [read_flop_leads $flops $srams]]
        continue
    }

    # SRAM clock pins against the middle of the flops
    set middle [median [dict values $flops]]
    set worst_lead -1e9
    foreach {pin value} $srams {
        set lead [expr {$middle - $value}]
        if {$lead > $worst_lead} { set worst_lead $lead; set worst_pin $pin }
    }
    if {[dict size $srams]} {
        puts [format "clock_report: %s: SRAM lead against the median flop (%.3f ns) at most %.3f ns (%s)" \
                  $corner $middle $worst_lead $worst_pin]
        if {$worst_lead > $lead_limit} {
            lappend failures [format "%s SRAM lead %.3f > %.1f ns at %s" $corner $worst_lead $lead_limit $worst_pin]
        }
    }
}

if {[llength $failures]} { fail [join $failures "; "] }
puts "clock_report: PASS $corner"
exit 0
