# flim_engine functional mode

# The core period is 8.695 ns unless a configuration or a layout build
# passes CORE_PERIOD_NS, as the 125 MHz grade does with 8.000 ns.
set core_period 8.695
if {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set core_period $::env(CORE_PERIOD_NS)
} elseif {[info exists ::CORE_PERIOD_NS] && $::CORE_PERIOD_NS ne ""} {
    set core_period $::CORE_PERIOD_NS
}
set link_period 20.0

# Core clock from the TDC reference PLL
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Link clock from the readout serializer
create_clock -name link_clk -period $link_period [get_ports link_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -hold 0.05 [get_clocks link_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and test mode off, because the functional mode is timed
# with the scan multiplexers, clock-gate test enables and reset bypasses idle.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Apply the long-life grade derates and transition limits
source [file join [file dirname [file normalize [info script]]] grade long_life.tcl]

# Drive and load every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set link_outside [at_mean_arrival link_clk]

# Stamp interface on core_clk
set stamp_inputs [get_ports {stamp_valid stamp_lane_valid stamp_data stamp_frame_start stamp_frame_end}]
set_input_delay {*}$core_outside -max 3.5 $stamp_inputs
set_input_delay {*}$core_outside -min 0.0 $stamp_inputs
set_output_delay {*}$core_outside -max 3.5 [get_ports stamp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports stamp_ready]

# Configuration and output link on link_clk
set link_inputs [get_ports {link_cfg_valid link_cfg_last link_cfg_data link_out_ready}]
set link_outputs [get_ports {link_cfg_ready link_out_valid link_out_type link_out_data}]
set_input_delay {*}$link_outside -max 9.0 $link_inputs
set_input_delay {*}$link_outside -min 0.0 $link_inputs
set_output_delay {*}$link_outside -max 9.0 $link_outputs
set_output_delay {*}$link_outside -min 0.0 $link_outputs

# Scan ports, each on the clock of its chain: chains 0 to 6 on core_clk, chain 7 on link_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$link_outside -max [expr {0.2 * $link_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max [expr {0.2 * $link_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and reach only reset_sync, whose
# flops they clear directly. Bound them to one core_clk period, as a crossing,
# and drop the removal check, which the synchronizer makes safe.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

# Crossings between core_clk and link_clk
# The clocks are asynchronous. Every crossing passes a sync_2ff or is data
# qualified by one, so bound each path to one core_clk period without clock
# latency and drop its hold check. Clock groups would remove the bound.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
