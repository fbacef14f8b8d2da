# Stitched netlist from the placed layout

foreach lef $::env(SCAN_LEFS) { read_lef $lef }
read_def $::env(SCAN_DEF)
write_verilog $::env(SCAN_NETLIST)
