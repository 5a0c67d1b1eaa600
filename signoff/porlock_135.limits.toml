# Porlock-SLD 135 MHz grade limits
#
# The same block at a faster clk, for 1280 x 800 at 100 fps in about 76% of
# the cycles. The outline, pins and grid taps are those of 117.5 MHz, so the
# grade drops into the same chip floorplan. Every other limit is unchanged.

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
max_delay_ns = 7.407

# Functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.222]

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

# Pixel input from the CSI-2 receiver, whose place and wire delay are unchanged
[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Dot output to the DMA, which sits as far away as before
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

# Outline of the 117.5 MHz grade, 2,149.92 x 1,443.96 um with a core of
# 2,129.76 x 1,421.28 um, kept to within 5 nm so that the grade drops in
[[goal]]
figure = "die_width_um"
min = 2149.915
max = 2149.925

[[goal]]
figure = "die_height_um"
min = 1443.955
max = 1443.965

[[goal]]
figure = "core_width_um"
min = 2129.755
max = 2129.765

[[goal]]
figure = "core_height_um"
min = 1421.275
max = 1421.285
