# Porlock layout settings

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Design
export DESIGN_NAME     = porlock
export DESIGN_NICKNAME = porlock
export PLATFORM        = ihp-sg13g2

# Macros, from the kit
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_512x32_c2_bm_bist \
               RM_IHPSG13_1P_256x48_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Grade
# The clk period and its setup uncertainty, in ns, that the constraints read
# (3% of the period). These are release 1.1's and 1.2's, at 117.5 MHz. A
# faster grade of the same RTL names its settings file with GRADE, which
# overrides these and any layout setting below that it changes.
export CLK_PERIOD_NS      = 8.51
export CLK_UNCERTAINTY_NS = 0.255

# Outline
# The core holds the macros and the routed cell area of the first layout on the
# frozen RTL, (1,001,461 + 702,862) um2, at 56.3% and a width over height of
# 1.5, on whole sites and rows: 4,437 sites by 376 rows. The 0.3 points over
# 56% leave room for the cell area to move in closure. Each margin is a whole
# number of sites or rows, so that rows and tracks stay on the cells' grid.
CORE_WIDTH    = 2129.76
CORE_HEIGHT   = 1421.28
CORE_MARGIN_X = 10.08
CORE_MARGIN_Y = 11.34
sum = $(shell echo "$(1)" | bc)
DIE_WIDTH    = $(call sum,$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X))
DIE_HEIGHT   = $(call sum,$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y))
CORE_RIGHT   = $(call sum,$(CORE_WIDTH) + $(CORE_MARGIN_X))
CORE_TOP     = $(call sum,$(CORE_HEIGHT) + $(CORE_MARGIN_Y))
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(CORE_RIGHT) $(CORE_TOP)

# Floorplan
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# Macro rows, in um. The vertical halo keeps three rows free for the
# pins, which face the logic on one long edge of each macro.
export MACRO_GAP    = 9.6
export MACRO_HALO_X = 4.8
export MACRO_HALO_Y = 11.34
export PAIR_GAP     = 7.56
export PAIR_OFFSET  = 0

# Every macro is fixed before the macro placer runs. Its default halos would
# put 40 um soft blockages around them and push the pin registers away.
export MACRO_PLACE_HALO = 0 0

# Spare cells, placed before the power grid so that it connects them. The
# pitch bounds the distance from any logic row to a cluster, derived in the
# specification.
export PRE_PDN_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PITCH = 300

# Power grid
export PDN_TCL           = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL      = $(FLOW_SCRIPTS)/supply_pins.tcl
export RAIL_WIDTH        = 0.44
export STRAP_WIDTH       = 7.0
export STRAP_PITCH       = 76.8
export STRAP_OFFSET      = 9.12
export MACRO_STRAP_WIDTH = 3.0
export MACRO_STRAP_PITCH = 20.0
export SUPPLY_TAPS       = 4
export SUPPLY_PIN_LENGTH = 8.0

# Supply drop estimate at the slow corner, before any workload activity exists
export GRID_VOLTAGE  = 1.08
export GRID_ACTIVITY = 0.2

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal2

# Placement
export PLACE_DENSITY                 = 0.55
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)/pin_bands.tcl
export MACRO_PIN_BAND                = 37.8

# Scan chains, stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS                   = 8
export SCAN_STRIP                    = 37.8

# Scan enable tree
# The placement repairs buffer scan_en as a ladder of 16 to 17 levels, so
# the tree is built by region before they run and kept from them. Each
# buffer drives at most the Liberty's fanout of 8 and is sized up until the
# slew at its loads is 0.2 ns, or it is the largest buffer. On the placement
# estimate, aims of 0.5, 0.3, 0.2 and 0.15 ns gave 3.00, 2.61, 2.29 and
# 2.22 ns from the port to the last scan flop.
export PRE_RESIZE_TCL      = $(FLOW_SCRIPTS)/scan_enable_tree.tcl
export SCAN_ENABLE_FANOUT  = 8
export SCAN_ENABLE_SLEW    = 0.2
export SCAN_ENABLE_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Clock trees
# The Liberty allows a fanout of 8 at most, on clock nets too. Buffers stand
# up to 1000 um apart because the tree builder, which keeps its own slew aim,
# built 26 levels and 2.4 ns of insertion delay at 151.2 um and 15 levels
# and 1.7 ns from 1000 um on.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 1000
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/clock_repair.tcl

# Macro clocks, in ns ahead of the mean register arrival
export MACRO_CLOCK_LEAD      = 0.8
export MACRO_CLOCK_TOLERANCE = 0.05
export MACRO_CLOCK_ROUNDS    = 6
export CLOCK_DELAY_BUFFER    = sg13g2_buf_1

# Tree balance for the test modes, and port buffers
export CLOCK_BALANCE_TOLERANCE = 0.05
export PORT_BUFFER             = sg13g2_buf_2

# Timing repair after the tree and after global routing
# The global routes time the nets that cross the drb pair with up to a third
# less slew than sign-off finds on the extracted wires, so repair keeps slew
# and capacitance 40% under their limits.
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN       = 40
export CAP_MARGIN        = 40

# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_repair.tcl

# ECO after detailed routing, on the extracted wires: slew and capacitance
# are repaired to this margin, in percent of their limits
export ECO_MARGIN = 20

# Detailed routing
# Every row gap is filled before detailed routing, decap cells first, so that
# the router sees their Metal1. The kit's DRC deck found no Metal1 marker with
# them in run r10.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export FILL_CELLS           = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# Settings of a grade or a later release, which override the ones above. The
# outline's derived figures follow a changed core width and height.
ifneq ($(GRADE),)
include $(FLOW_SCRIPTS)/grade_$(GRADE).mk
endif
ifneq ($(RELEASE),)
include $(FLOW_SCRIPTS)/release_$(RELEASE).mk
endif
