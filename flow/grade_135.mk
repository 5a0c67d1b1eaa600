# Porlock-SLD 135 MHz grade: the settings that differ from flow/config.mk

# clk at 135 MHz, setup uncertainty 3% of the period
export CLK_PERIOD_NS      = 7.407
export CLK_UNCERTAINTY_NS = 0.222

# Pins
# Every signal pin is placed where release 1.2 has it, which is where placement
# put it for release 1.1. The pin placer then sees only fixed pins.
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/grade_pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/grade_pins_status.tcl

# Timing repair
# Sign-off times the slow corner with the extracted capacitance times 1.12,
# which the flow's nominal extraction lacks. That took 0.14 ns from the
# linker's worst path in run r20, so every repair keeps 0.15 ns of setup in
# hand, the ECO after routing included.
export SETUP_SLACK_MARGIN = 0.15
export ECO_SETUP_MARGIN   = 0.15

# Hold in the test modes
# The functional constraints cut hold between clk, pclk and tck, which the
# tester clocks in phase. Run r21 left 5 ps of hold in shift and capture on
# a crossing into a synchronizer, so the ECO repairs hold once more with the
# capture constraints alone.
export ECO_HOLD_SDC    = constraints/porlock_capture.sdc
export ECO_HOLD_MARGIN = 0.1

# Spare cells
# The grid goes in with the floorplan as in release 1.1. Run again before
# detailed placement, the script adds five clusters with more multiplexers
# and AND-OR-invert cells at the APB and TAP pins and at the control logic.
# Every cluster with a flop holds a lockup latch, and Metal2 and Metal3 are
# kept off one shape of each spare output.
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_LATCH           = sg13g2_dllrq_1
export SPARE_TARGET_CLUSTER  = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 \
                               sg13g2_a21oi_2 sg13g2_a21oi_2 sg13g2_mux2_2 sg13g2_mux2_2 sg13g2_mux2_2 sg13g2_sdfrbpq_1
export SPARE_PORT_TARGETS    = apb_* tap_*
export SPARE_LOGIC_TARGETS   = u_regfile.* u_control.* u_tap.*
export SPARE_BLOCKAGE_LAYERS = Metal2 Metal3
