# flim_engine: photon-timing histogram and lifetime engine, long-life grade at 125 MHz, compact outline
kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 32,000 placed cells
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.9
max_delay_ns = 8.0

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks in scan shift at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "link_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Stamp interface: the TDC array abuts the south edge
[[timing.port]]
name = "stamp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# Readout link on the east edge
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports seen in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# Every port during scan shift: 20% of the 50 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and frame-end pass, from the testbench's FIGURE lines
[[goal]]
figure = "bench_sustained_updates_per_cycle"
min = 6.0

[[goal]]
figure = "bench_conflict_free_updates_per_cycle"
min = 8.0

[[goal]]
figure = "bench_frame_end_cycles"
max = 8399

# Compact outline: 2540.16 x 1270.08 um, a 2:1 rectangle at 60% starting utilization, with the keep-out at the PLL's own size
[[goal]]
figure = "die_area_um2"
max = 3226300
