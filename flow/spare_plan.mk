# Porlock-SLD spare plan of the 135 MHz grade and release 2.0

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
