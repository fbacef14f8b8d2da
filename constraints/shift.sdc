# flim_engine scan shift mode

set shift_period 50.0

# Both clocks at 20 MHz from the tester
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_clock -name link_clk -period $shift_period [get_ports link_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and test mode on, because this mode times the chains with
# every flop shifting, clock gates open and reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Apply the long-life grade derates and transition limits
source [file join [file dirname [file normalize [info script]]] grade long_life.tcl]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# Ports of the core_clk domain: stamps and scan chains 0 to 6
set core_inputs [get_ports {stamp_valid stamp_lane_valid stamp_data stamp_frame_start stamp_frame_end
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {stamp_ready
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports of the link_clk domain: configuration, output link and scan chain 7
set link_inputs [get_ports {link_cfg_valid link_cfg_last link_cfg_data link_out_ready scan_in[7]}]
set link_outputs [get_ports {link_cfg_ready link_out_valid link_out_type link_out_data scan_out[7]}]
set_input_delay {*}$link_outside -max 10.0 $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max 10.0 $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# Functional core period, 8.695 ns unless CORE_PERIOD_NS gives the grade's
set core_period 8.695
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set core_period $::env(CORE_PERIOD_NS)
} elseif {[info exists ::CORE_PERIOD_NS] && $::CORE_PERIOD_NS ne ""} {
    set core_period $::CORE_PERIOD_NS
}

# Resets
# In test mode both resets bypass reset_sync and clear the flops directly.
# Bound them to the functional core_clk period and drop the removal check,
# because the test program changes a reset only away from the shift clock
# edges.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# Crossings between core_clk and link_clk
# No chain mixes clocks, and the functional crossings are still asynchronous,
# so bound each path to the functional core_clk period without clock latency
# and drop its hold check. Clock groups would remove the bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
