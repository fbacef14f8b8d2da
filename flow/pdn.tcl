# Power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Connect cell and SRAM supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Block the keep-out's halo while the grid is built
# The keep-out itself carries routing obstructions for good. The halo only
# has to stay free of supply wires, so its obstructions are removed again
# once pdngen has run.
lassign $plan_keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
lassign $plan_keepout_halo halo_x1 halo_y1 halo_x2 halo_y2
set halo_boxes [list \
    [list $keepout_x2 0 $halo_x2 $halo_y2] \
    [list 0 $keepout_y2 $keepout_x2 $halo_y2]]
set halo_obstructions {}
foreach box $halo_boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach layer $grid_layers {
        lappend halo_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
}

# Build the standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
# Metal5 straps run between the rails, so the rails' via stacks pass them.
add_pdn_stripe -grid core -layer Metal5 -width $::env(M5_STRAP_WIDTH) -pitch $::env(M5_STRAP_PITCH) \
    -offset $::env(M5_STRAP_OFFSET)
set tm1_offset [expr {$::env(TM1_STRAP_OFFSET) eq "" ? $::env(TM1_STRAP_PITCH) / 4 : $::env(TM1_STRAP_OFFSET)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) -pitch $::env(TM1_STRAP_PITCH) \
    -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join each SRAM's horizontal Metal4 bars to the TopMetal1 straps above
# The straps run across the SRAMs at a pitch under the 47 um width of the
# periphery band by the pin edge, where only the VDD! bars lie, so every
# SRAM has VDD straps over that band in either orientation.
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_insts $inst }
}
define_pdn_grid -name sram -macro -cells [list $plan_macro_master] -grid_over_boundary -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
pdngen -failed_via_report $stage_dir/failed_vias.rpt

foreach obstruction $halo_obstructions {
    odb::dbObstruction_destroy $obstruction
}

# Check every SRAM has a VDD strap in its pin-edge band
set band [expr {round(47.0 * $dbu)}]
foreach inst $sram_insts {
    set box [$inst getBBox]
    set pins_east [expr {[[$inst findITerm {A_ADDR[0]}] getBBox] ne "" &&
                         [[[$inst findITerm {A_ADDR[0]}] getBBox] xMin] > ([$box xMin] + [$box xMax]) / 2}]
    if {$pins_east} {
        set band_x1 [expr {[$box xMax] - $band}]
        set band_x2 [$box xMax]
    } else {
        set band_x1 [$box xMin]
        set band_x2 [expr {[$box xMin] + $band}]
    }
    set straps 0
    foreach swire [[$block findNet VDD] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} { continue }
            if {[$shape xMin] >= $band_x1 && [$shape xMax] <= $band_x2
                && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
                incr straps
            }
        }
    }
    if {$straps == 0} { error "pdn: no VDD strap over the pin-edge band of [$inst getName]" }
}
puts "pdn: [llength $sram_insts] SRAM grids, each with a VDD strap in its pin-edge band"
