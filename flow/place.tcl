# Placement stage

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source $::env(PNR_HOOKS)
source flow/hooks.tcl

# Read the kit at the slow and fast corners
define_corners slow fast
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(FLOORPLAN_ODB)

# Read the constraints and stop on any that matches nothing
# The timer only warns of an object that is not found and drops the
# constraint, so its warnings are collected from the read.
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
puts -nonewline $sdc_messages
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\.?$} $sdc_messages]
if {[llength $unmatched]} {
    error "place: [llength $unmatched] objects in the constraints match nothing"
}
puts "place: every object in the constraints matched"

source $::env(LAYER_RC)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
run_hook place_start

# Set the routing layers and their capacity
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc report_stage {stage} {
    set file $::stage_dir/$stage.rpt
    report_design_area
    puts "$stage: worst setup slack, slow corner"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_checks -path_delay max -corner slow -group_path_count 5 -format end > $file
    foreach {name from to} {
        sram_read  {*u_sram.u_macro/A_CLK}  {*rd_q*}
        crossbar   {*u_crossbar*}           {*u_queue*}
        forwarding {*u_pipeline.write_data*} {*u_pipeline.write_data*}
        divider    {*u_pipe_divider*}       {*u_pipe_divider*}
    } {
        set starts [get_pins -quiet $from]
        set ends [get_pins -quiet -hierarchical $to]
        if {[llength $starts] == 0} { set starts [get_cells -quiet $from] }
        if {[llength $ends] == 0} { set ends [get_cells -quiet $to] }
        if {[llength $starts] == 0 || [llength $ends] == 0} {
            puts "$stage: path group $name matches nothing"
            continue
        }
        puts "$stage: worst $name path"
        report_checks -path_delay max -corner slow -from $starts -to $ends -format summary
        report_checks -path_delay max -corner slow -from $starts -to $ends >> $file
    }
}

# Take out synthesis buffers ahead of placement
# Synthesis chose them before the cells had places. With the placer's own
# repair kept from the netlist, nothing else removes them.
if {$::env(PLACE_REMOVE_BUFFERS)} {
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            lappend buffers [$inst getName]
        }
    }
    puts "place: removing [llength $buffers] synthesis buffers"
    if {[llength $buffers]} { remove_buffers {*}$buffers }
}

# Place once for the scan chains
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Stitch the chains by placement
source flow/scan.tcl
scan_stitch $block $::env(SCAN_CORE_CHAINS) $::env(SCAN_BAND_HEIGHT)
global_connect
run_hook place_stitched

# Place for timing
# PLACE_KEEP_RESIZE bounds the overflow below which the placer keeps its own
# buffering and sizing; 0 leaves all setup repair to the stage's repair below.
set keep_resize {}
if {$::env(PLACE_KEEP_RESIZE) ne ""} { set keep_resize [list -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)] }
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) {*}$keep_resize
estimate_parasitics -placement
run_hook place_global
report_stage global_place
write_db $stage_dir/${design}_global.odb

# Share tie cells among adjacent tied SRAM pins
if {$::env(SRAM_TIE_FANOUT) > 0} { source flow/ties.tcl }

# Buffer every switching port
# Each input then meets one buffer before its logic and each output is driven
# by one. Ports held by case analysis are skipped.
buffer_ports -inputs -outputs -max_utilization $::env(MAX_UTILIZATION)

# Repair drive, slew and the scan enable tree
repair_design_with_case_ports -max_utilization $::env(MAX_UTILIZATION)
estimate_parasitics -placement
report_stage repair_design

# Repair setup at the slow corner
run_hook place_repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement
estimate_parasitics -placement
report_stage detailed_place

# Check the supply and the constraints
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/power_grid_$net.rpt
}
check_setup -verbose -unconstrained_endpoints > $stage_dir/check_setup.rpt
set setup_report [read [set handle [open $stage_dir/check_setup.rpt]]]
close $handle
if {[regexp -nocase {unconstrained|no clock} $setup_report]} {
    puts $setup_report
    error "place: constraint check failed, see $stage_dir/check_setup.rpt"
}

# Estimate congestion from a global route
if {[catch {global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt} message]} {
    puts "place: global route estimate failed: $message"
}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
