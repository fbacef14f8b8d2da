# Path groups of a saved stage of the grade: STAGE_ODB, at placement or
# global-route estimates (STAGE_PARASITICS placement or global_routing)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl
source grade125/report.tcl
read_stage $::env(STAGE_ODB)
read_propagated_sdc
set_stage_layers
if {$::env(STAGE_PARASITICS) eq "global_routing"} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
grade_report $::env(STAGE_NAME)
