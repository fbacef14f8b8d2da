create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name link_clk -period 20.0 [get_ports link_clk]
set_load 0.2 [get_nets {branch_0 branch_1 branch_2 branch_3 branch_4}]
