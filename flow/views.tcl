# Timing view of one corner

set stage_dir $::env(STAGE_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(FLOW_THREADS)

# Load this corner alone
# With several corners in one session the fast view would take the slow
# clock-to-output times, so each corner is written in a session of its own.
define_corners $corner
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
foreach lib $::env(VIEW_LIBS) { read_liberty -corner $corner $lib }
read_db $::env(FINAL_ODB)

# Name the grade's corner role
# The layout tool lists its scenes as handles, not names, so the grade would
# take every view for the aged slow corner.
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $corner]

# Read the constraints without the port drivers
# The driving cell would be counted into every arc of the view, and the
# integration adds its own drivers.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_of_ports set_driving_cell
read_spef $::env(FINAL_SPEF)

# Write the Liberty view, and the LEF view with the first corner
write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
puts "views: wrote $stage_dir/${design}_$corner.lib"
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "views: wrote $::env(VIEW_LEF)"
}
