# Porlock-SLD release 2.0: the settings that differ from flow/config.mk

# Outline
# The RTL of release 2.0 gates the clocks of its register banks and has no
# enable multiplexers, so its cells take less area than those of release 1.2.
# The core holds the macros and the routed cell area of the first layout on
# the frozen release 2.0 RTL, (1,001,461 + 681,460) um2, at 56.1% and a width
# over height of 1.5, on whole sites and rows: 4,418 sites by 374 rows.
CORE_WIDTH  = 2120.64
CORE_HEIGHT = 1413.72

# Pins
# Every signal pin keeps the side and the order along it that release 1.2
# has, read from the release 1.1 placement, and moves along its side in
# proportion to the new outline, onto the nearest track.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/reference_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/reference_pins_status.tcl

# Macro clocks
# The gated branches make the clk tree deeper than in release 1.2, and the
# first layout on the fixed outline still moved a macro gate up the tree in
# the sixth and last round of the macro clock script, which left it leading
# by 1.17 ns. More rounds let the later ones delay it back into the window.
export MACRO_CLOCK_ROUNDS = 12

# Timing repair
# Sign-off times the slow corner with the extracted capacitance times 1.12,
# which the flow's nominal extraction lacks, so every repair keeps 0.15 ns of
# setup in hand, as in the 135 MHz grade.
export SETUP_SLACK_MARGIN = 0.15
export ECO_SETUP_MARGIN   = 0.15

# Slew after routing
# The macros' data inputs allow 0.38 ns of slew at the fast corner and
# 0.595 ns at the slow one, and a wire's slew at the fast corner is about
# 85% of its slow one, so the 20% margin of the slow limit that release 1.2
# repairs to left one macro input at 0.384 ns on the first layout. The ECO
# repairs slew and capacitance to 30% under their limits.
export ECO_MARGIN = 30

# Hold in the test modes
# The functional constraints cut hold between clk, pclk and tck, which the
# tester clocks in phase, so the ECO repairs hold once more with the capture
# constraints alone, as in the 135 MHz grade.
export ECO_HOLD_SDC    = constraints/porlock_capture.sdc
export ECO_HOLD_MARGIN = 0.1

# Spare cells
# The spare plan of the 135 MHz grade
include $(FLOW_SCRIPTS)/spare_plan.mk

# Vias and clock slew
include $(FLOW_SCRIPTS)/wires.mk
