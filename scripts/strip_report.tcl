# Gcell usage of a saved stage

set out_dir $::env(STRIP_OUT)
set stage $::env(STRIP_STAGE)
file mkdir $out_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

proc strip_fail {message} {
    puts "strip_report: FAIL $message"
    exit 1
}

if {$stage ni {place cts}} { strip_fail "stage $stage is neither place nor cts" }
if {![file exists $::env(STRIP_ODB)]} { strip_fail "no database $::env(STRIP_ODB)" }

# Read the stage with its constraints and routing layers
# The global router favours the critical nets, so its usage follows the
# constraints and the core period that the stage ran with. The placement
# stage routes on the signal layers alone, while the routing stage reads the
# clock tree database with propagated clocks and the trunk layers.
read_stage $::env(STRIP_ODB)
set block [ord::get_db_block]
if {$stage eq "place"} {
    read_sdc $::env(SDC_FILE)
    set_routing_layers -signal $::env(SIGNAL_LAYERS)
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
} else {
    read_propagated_sdc
    set_stage_layers
}
puts "strip_report: $stage database $::env(STRIP_ODB), core period [expr {$::env(CORE_PERIOD_NS) eq "" ? "of the constraints" : "$::env(CORE_PERIOD_NS) ns"}], signal layers $::env(SIGNAL_LAYERS), adjustments $::env(LAYER_ADJUSTMENTS)"

# Clear the congestion markers of earlier global routes
# A route without overflow writes the markers kept in the database into its
# report, which would pass the stage's own estimate off as this route's.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }

# Route globally, congestion allowed
set report $out_dir/congestion_$stage.rpt
file delete $report
global_route -allow_congestion -congestion_report_file $report
if {![file exists $report]} {
    close [open $report w]
    puts "strip_report: the router kept no congestion markers, empty report $report"
}

# Write the capacity and usage of each gcell on the signal layers
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { strip_fail "the global route left no gcell grid" }
set tech [ord::get_db_tech]
lassign [split $::env(SIGNAL_LAYERS) -] low high
set low [[$tech findLayer $low] getRoutingLevel]
set high [[$tech findLayer $high] getRoutingLevel]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set columns [expr {[llength $xs] - 1}]
set rows [expr {[llength $ys] - 1}]
set file [open $out_dir/gcells_$stage.tsv w]
puts $file "# dbu [$block getDbUnitsPerMicron]"
puts $file "layer\tx1\ty1\tx2\ty2\tcapacity\tusage"
set written 0
for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    set name [$layer getName]
    for {set i 0} {$i < $columns} {incr i} {
        set x1 [lindex $xs $i]
        set x2 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < $rows} {incr j} {
            puts $file "$name\t$x1\t[lindex $ys $j]\t$x2\t[lindex $ys [expr {$j + 1}]]\t[$grid getCapacity $layer $i $j]\t[$grid getUsage $layer $i $j]"
            incr written
        }
    }
}
close $file
puts "strip_report: $written gcells of $columns by $rows on [expr {$high - $low + 1}] layers in $out_dir/gcells_$stage.tsv"
