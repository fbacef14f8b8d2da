# SRAM input paths of a saved stage or a final netlist

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl
source grade125/report.tcl
source compact/sram_inputs.tcl

# Read a final netlist with the slow corner's parasitics, or a saved stage
if {[info exists ::env(STAGE_NETLIST)] && $::env(STAGE_NETLIST) ne ""} {
    foreach file [concat $::env(STAGE_LIBS) [list $::env(STAGE_NETLIST) $::env(STAGE_SPEF)]] {
        if {![file readable $file]} { error "sram_inputs: no file $file" }
    }
    define_corners slow
    foreach lib $::env(STAGE_LIBS) { read_liberty $lib }
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(DESIGN_NAME)
    read_spef $::env(STAGE_SPEF)
    read_propagated_sdc

    # Read the parasitics again
    # The constraints ask for clock arrivals before they set the port loads,
    # and the timer keeps the net models of that first look until then.
    read_spef $::env(STAGE_SPEF)
} else {
    read_stage $::env(STAGE_ODB)
    read_propagated_sdc
    set_stage_layers
    if {$::env(STAGE_PARASITICS) eq "global_routing"} {
        global_route -allow_congestion
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

sram_input_report $::env(STAGE_NAME) $::env(SRAM_INPUTS_BANKS)
