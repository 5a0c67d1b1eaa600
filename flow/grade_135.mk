# Porlock-SLD 135 MHz grade: the settings that differ from flow/config.mk

# clk at 135 MHz, setup uncertainty 3% of the period
export CLK_PERIOD_NS      = 7.407
export CLK_UNCERTAINTY_NS = 0.222

# Pins
# Every signal pin is placed where release 1.2 has it, which is where placement
# put it for release 1.1. The pin placer then sees only fixed pins.
export PRE_IO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/reference_pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/reference_pins_status.tcl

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
# The spare plan that the release 1.2 ECO asked for
include $(FLOW_SCRIPTS)/spare_plan.mk

# Vias and clock slew
include $(FLOW_SCRIPTS)/wires.mk
