# Register case with port budgets from the mean clock arrival

create_clock -name clk -period 5.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Apply the long-life grade
source [file join [file dirname [file normalize [info script]]] .. .. .. constraints grade long_life.tcl]

# Drive and load the ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Count port budgets from the mean clock arrival at the register
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 1.5 [get_ports data_in]
set_input_delay {*}$outside -min 0.0 [get_ports data_in]
set_output_delay {*}$outside -max 1.5 [get_ports data_out]
set_output_delay {*}$outside -min 0.0 [get_ports data_out]
