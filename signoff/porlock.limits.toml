# Porlock-SLD limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling on the synthesized size, twice the planned 31,000 cells
cells = 62000

# 2% per rail at 1.25 times the densest-dot frame's power
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip grid
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Crossings and asynchronous inputs, one clk period
[timing]
max_delay_ns = 8.51

# Functional clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan clocks, all three ports from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Pixel input from the CSI-2 receiver
[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Dot output to the DMA
[[timing.port]]
name = "dot_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# APB3
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# TAP
[[timing.port]]
name = "tap_*"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Tester budget in the scan modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained input rate of the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

# Outline fixed at RTL freeze: the macros and the routed cells fill 56% of
# the core, at a width over height of 1.5, with the core margins
[[goal]]
figure = "die_area_um2"
max = 3121600
