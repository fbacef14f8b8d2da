# Final stage

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
file mkdir $stage_dir
set_thread_count $::env(FLOW_THREADS)
source flow/common.tcl

read_stage $::env(ECO_ODB)
read_propagated_sdc
use_extraction_rules $::env(RCX_RULES)

# Fill the rows with plain fill cells
# Decap cells break the kit's Metal1 rule M1.b, so none are used.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/power_grid_$net.rpt
}

puts "final: [check_antennas -report_file $stage_dir/antenna.rpt] antenna violations"

# Save the layout before extraction
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Write the netlist, parasitics and constraints for hand-off
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $stage_dir/${design}_power.v
write_sdc $stage_dir/$design.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$design.spef

# Time the extracted layout at both corners
read_spef $stage_dir/$design.spef
report_clock_sinks final
report_corners final

# List the trunk nets of the final layout
set trunk_file [open $stage_dir/trunk_nets.txt w]
foreach net [clock_trunk_nets] { puts $trunk_file [$net getName] }
close $trunk_file
