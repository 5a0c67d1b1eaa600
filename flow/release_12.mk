# Porlock-SLD release 1.2: the settings that differ from flow/config.mk

# Pins
# Release 1.2 drops into the chip floorplan of release 1.1, so every signal
# pin is fixed where the release 1.1 placement puts it before the pin placer
# runs. The outline, grid and supply taps are those of flow/config.mk.
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/reference_pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/reference_pins_status.tcl

# Timing repair
# Sign-off times the slow corner with the extracted capacitance times 1.12,
# which the flow's nominal extraction lacks. That took 0.14 ns from the
# grade's worst path in run r20, so every repair keeps 0.15 ns of setup in
# hand. Paths with more slack than that are left alone.
export SETUP_SLACK_MARGIN = 0.15
export ECO_SETUP_MARGIN   = 0.15

# Hold in the test modes
# The functional constraints cut hold between clk, pclk and tck, which the
# tester clocks in phase, so those crossings rest on the tree balance alone.
# The ECO repairs hold once more with the capture constraints, as in the
# 135 MHz grade, where run r21 had left 5 ps.
export ECO_HOLD_SDC    = constraints/porlock_capture.sdc
export ECO_HOLD_MARGIN = 0.1

# Spare cells
# The spare plan of the 135 MHz grade, which the metal-only ECO of release
# 1.1 asked for: clusters at the APB and TAP pins and the control logic, a
# lockup latch in each cluster with a flop, and blockages over the spare
# outputs, four of which the 1.1 wiring had covered.
include $(FLOW_SCRIPTS)/spare_plan.mk

# Vias and clock slew
include $(FLOW_SCRIPTS)/wires.mk
