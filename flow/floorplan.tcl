# Floorplan stage

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)

# Read the kit and the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
source $::env(PLAN_TCL)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Make the die, the rows and the tracks
initialize_floorplan -die_area $plan_die -core_area $plan_core -site CoreSite
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place each SRAM at its bank
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {![regexp {g_bank\W*(\d+)} $name -> bank]} { error "floorplan: no bank index in $name" }
    lassign [dict get $plan_macros $bank] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr placed

    # Check the pins face the bank's channel
    set box [$inst getBBox]
    set pin_box [[$inst findITerm {A_ADDR[0]}] getBBox]
    set pins_east [expr {[$pin_box xMin] > ([$box xMin] + [$box xMax]) / 2}]
    if {$pins_east != ($bank % 2 == 0)} { error "floorplan: pins of $name face away from its channel" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { error "floorplan: $name is off the manufacturing grid" }
    puts [format "floorplan: bank %d %s at %.3f %.3f %s" $bank $name [expr {[$box xMin] / double($dbu)}] \
              [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
if {$placed != 8} { error "floorplan: $placed SRAMs placed, 8 expected" }

# Keep cells out of the keep-out and its halo
create_blockage -region $plan_keepout_halo

# Keep routing out of the keep-out on every layer up to TopMetal1
lassign [lmap value $plan_keepout {expr {round($value * $dbu)}}] keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# Cut the rows across a box
proc cut_rows_at {block box_um} {
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box_um {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} { continue }
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set name [$row getName]
        set orient [$row getOrient]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($x1 - $row_x) / $width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $width
        }
        set start [expr {$row_x + (($x2 - $row_x + $width - 1) / $width) * $width}]
        set east_sites [expr {($row_end - $start) / $width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $start $row_y $orient HORIZONTAL $east_sites $width
        }
    }
}

# Cut the rows at the keep-out's halo
cut_rows_at $block $plan_keepout_halo

# Leave the gaps between the backs of SRAM pairs empty
# No cell can be joined there without Metal1 to Metal3, and the grid has no
# strap in every gap.
foreach back $plan_backs {
    create_blockage -region $back
    cut_rows_at $block $back
}

# Cut the rows under the SRAMs
cut_rows -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)

# Keep the channel mouths open for wires
foreach mouth $plan_mouths {
    create_blockage -region $mouth -soft
}

# Place the pins by edge
foreach pin $plan_pins {
    lassign $pin name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Swap the flops for scan flops before the grid is built
source flow/scan.tcl
scan_swap_flops $block

source flow/pdn.tcl

# Check that every supply shape is joined
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $stage_dir/power_grid_$net.rpt
}

# Report the floorplan
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.0f um2" \
          [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] $core_area]
puts [format "floorplan: utilization %.1f%% of the core less the keep-out and halo (cells %.0f um2, SRAMs %.0f um2)" \
          $plan_utilization $plan_cell_area $plan_macro_area]
report_design_area

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
