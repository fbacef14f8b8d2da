# Register case as scripts/handoff_sdc.py writes it from register.sdc, with the
# maximum output delay of data_out raised from 1.5 to 1.6 ns
###############################################################################
# Created by write_sdc
###############################################################################
current_design register
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 5.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2600 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_register/CLK}] [get_ports {data_in}]
set_input_delay 1.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_register/CLK}] [get_ports {data_in}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_register/CLK}] [get_ports {data_out}]
set_output_delay 1.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_register/CLK}] [get_ports {data_out}]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0200 [get_ports {data_out}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {data_in}]
set_timing_derate -early 0.9500
set_timing_derate -cell_delay -late 1.1235
set_timing_derate -net_delay -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_transition 0.9000 [current_design]
set_max_transition -clock_path 0.4500 [get_clocks {clk}]
