# Porlock-SLD 1.2 sign-off configuration, the metal-only ECO of release 1.1

include = "signoff/porlock.limits.toml"
name = "porlock-eco"
design = "build/porlock-eco/design.json"

# The tester drives clk, pclk and tck from one source in the test modes, where
# the constraints time them together. The functional constraints bound every
# path between them, which keeps them unrelated in func and mbist.
related_clocks = [["clk", "pclk", "tck"]]

# The patched RTL's synthesis is the reference of equivalence, and the layout
# is the 1.1 database after the ECO script
[files]
synth = "build/porlock-eco/synth/porlock.v"
def = "build/porlock-eco/layout/porlock.def"
gds = "build/porlock-eco/layout/porlock.gds"

# The ECO starts from the final 1.1 database and may change only metal. The
# netlist, its logic and the clock tree change by design: spare cells take
# the new logic and eight spare flops join clock and scan-enable leaves.
[frozen]
start = "build/porlock/eco/porlock.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "Release 1.2 is a metal-only revision of 1.1. The netlist, logic and clock_tree items are left out because the change connects spare cells, adds eight spare flops to clock leaves and reconnects the old D inputs of five registers. The ECO routes on Metal2 to TopMetal1, so TopVia2 and TopMetal2 keep their wires"

# Modes, with the clk period and setup uncertainty of release 1.1
[[mode]]
name = "func"
sdc = ["constraints/porlock_func.sdc"]
vars = { CLK_PERIOD_NS = "8.51", CLK_UNCERTAINTY_NS = "0.255" }

[[mode]]
name = "mbist"
sdc = ["constraints/porlock_mbist.sdc"]
vars = { CLK_PERIOD_NS = "8.51", CLK_UNCERTAINTY_NS = "0.255" }

[[mode]]
name = "shift"
sdc = ["constraints/porlock_shift.sdc"]
vars = { CLK_PERIOD_NS = "8.51", CLK_UNCERTAINTY_NS = "0.255" }

[[mode]]
name = "capture"
sdc = ["constraints/porlock_capture.sdc"]
vars = { CLK_PERIOD_NS = "8.51", CLK_UNCERTAINTY_NS = "0.255" }

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Crossings in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["shift", "capture"]
reason = "In test_mode each reset port drives the reset pins of its domain directly, and the tester holds it steady around every capture pulse"

# Crossings in func and mbist
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "*commit_request", "*commit_acknowledge", "*load_request", "*load_taken", "*load_finished",
        "*mbist_start_request", "*mbist_start_acknowledge", "*.request", "*.acknowledge",
        "*clearing"]
to = ["*first_stage*"]
reason = "Request and acknowledge levels of the four-phase handshakes, the clk domain ready level, and rst_n, each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "mbist"]
reason = "presetn clears the pclk domain at once and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*commit_enable", "*commit_frame_lines*", "*commit_line_pixels*", "*commit_peak_threshold*", "*commit_background*",
        "*commit_symbol_t*", "*commit_pitch*", "*commit_accept*", "*commit_link_lag*",
        "*commit_vote_code*",
        "*load_request_op*", "*load_request_codeword*", "*load_request_column*",
        "*load_response_result*", "*load_response_moves*", "*.held*"]
reason = "Handshake data registers hold still from request to acknowledge and are taken only under the synchronized request"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "As IEEE 1149.1 requires, trst_n clears the TAP at once. One flop on the falling edge of tck releases it, half a period before the first rising edge that the TAP obeys"

# Cells that the RTL does not hold
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hold each scan chain's data for half a cycle where the chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "No register field lies above bit 20, and the interface ignores writes to bits that no field holds"

# Scan, stitched after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched by placement, so the RTL holds the scan ports alone"

# MBIST limit of the specification, from the bench's MBIST run
[[goal]]
figure = "bench_mbist_cycles"
max = 40000

# Power of the densest-dot workload, fed at four taps per rail on each of the
# north and south edges. The points lie on the supply pins that the flow puts
# on the TopMetal1 straps, and the floorplan check holds them there.
[power]
workload = "test=workload,cases=cases"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal1", 288.0, 4.0], ["TopMetal1", 825.6, 4.0], ["TopMetal1", 1363.2, 4.0], ["TopMetal1", 1900.8, 4.0],
               ["TopMetal1", 288.0, 1439.96], ["TopMetal1", 825.6, 1439.96], ["TopMetal1", 1363.2, 1439.96], ["TopMetal1", 1900.8, 1439.96]]
sources.VSS = [["TopMetal1", 249.6, 4.0], ["TopMetal1", 787.2, 4.0], ["TopMetal1", 1324.8, 4.0], ["TopMetal1", 1862.4, 4.0],
               ["TopMetal1", 249.6, 1439.96], ["TopMetal1", 787.2, 1439.96], ["TopMetal1", 1324.8, 1439.96], ["TopMetal1", 1862.4, 1439.96]]

# Metal-only: no cell of the 1.1 layout is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
