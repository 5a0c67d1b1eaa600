# Porlock-SLD build

TOP     := porlock
DESIGN  ?= design.json
BUILD   ?= build/$(TOP)
THREADS ?= 4
PYTHON  ?= python3
TIME    := /usr/bin/time -f "elapsed %e s, peak %M kB"

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/config.mk

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
GRT_DIR       := $(BUILD)/grt
ROUTE_DIR     := $(BUILD)/route
ECO_DIR       := $(BUILD)/eco
EQUIV_DIR     := $(BUILD)/equivalence
ORFS_DIR      := $(abspath $(BUILD)/orfs)
RESULTS       := $(ORFS_DIR)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS          := $(ORFS_DIR)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
REPORTS       := $(ORFS_DIR)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

# Kit views for synthesis and the reference
KIT_DIR          := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
STDCELL_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_TECH_LEF     := $(KIT_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF     := $(KIT_DIR)/lef/sg13g2_stdcell.lef
SRAM_SLOW_LIBS   := $(ADDITIONAL_SLOW_LIBS)
SITE_LEF         := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef
SDC_HELPER_DIR   := /opt/signoff

# Constraints and clocks from design.json
design_field = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("$(DESIGN)")); print(" ".join($(1)))' 2>/dev/null)
FUNC_SDC := $(abspath $(call design_field,d["flow"]["sdc"]))
CLOCKS   := $(call design_field,c["port"] for c in d["clocks"])

# The flow's constraints may source the others in their folder
SDC_FILES := $(sort $(FUNC_SDC) $(wildcard $(addsuffix *.sdc,$(dir $(FUNC_SDC)))))

include tools/tools.mk

# Layout steps run in OpenROAD-flow-scripts, one stage at a time
export MACRO_PLAN := $(abspath $(FLOORPLAN_DIR)/macro_plan.tcl)
export SDC_FILE   := $(firstword $(FUNC_SDC))
# The flow unsets SDC_FILE before the clock tree, where the constraints are read again
export FLOW_SDC   := $(SDC_FILE)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_DIR) NUM_CORES=$(THREADS)

FLOW_FILES := flow/config.mk tools/tools.mk flow/cut_resistance.tcl $(if $(GRADE),flow/grade_$(GRADE).mk) $(if $(RELEASE),flow/release_$(RELEASE).mk) \
              $(if $(GRADE)$(RELEASE),flow/spare_plan.mk flow/wires.mk)

# Run a layout script on the database that a stage saved in its folder
define on_stage
	@mkdir -p $(LOGS)
	@$(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(notdir $(2))_$(basename $(notdir $(1))) \
	  RESULTS_DIR=$(abspath $(2)) REPORT_DIR=$(abspath $(2)) $(3) > $(2)/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -20 $(2)/$(basename $(notdir $(1))).log; \
	       echo "$(basename $(notdir $(1))): FAIL"; exit 1; }
endef

# Run flow steps on the database that the stage before saved: $(1) the
# stage's folder, $(2) the folder before, $(3) and $(4) the flow's names of
# the database read and written, $(5) the steps
define run_orfs
	@mkdir -p $(RESULTS)
	@cp $(2)/$(TOP).odb $(RESULTS)/$(3).odb
	@cp $(2)/$(TOP).sdc $(RESULTS)/$(3).sdc
	@rm -f $(RESULTS)/$(4).odb $(RESULTS)/$(4).sdc
	@$(TIME) $(ORFS) $(5) > $(1)/flow.log 2>&1 \
	  || { tail -30 $(1)/flow.log; echo "$(notdir $(1)): FAIL, see $(1)/flow.log"; exit 1; }
	@tail -1 $(1)/flow.log
	@cp $(RESULTS)/$(4).sdc $(1)/$(TOP).sdc
	@cp $(RESULTS)/$(4).odb $(1)/$(TOP).odb
endef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts grt route eco signoff ci formal formal-round-robin equivalence equivalence-place checks grid pictures congestion-picture layout-picture clean handoff FORCE
all: place

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(FUNC_SDC)" -a -n "$(CLOCKS)" || { echo "synth: no flow constraints or clocks in $(DESIGN)"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@$(PYTHON) scripts/flow/design_sources.py $(DESIGN) $(SYNTH_DIR)/sources.tcl $(SYNTH_DIR)/sources.txt
	@$(PYTHON) scripts/flow/stamp.py $@ --list $(SYNTH_DIR)/sources.txt $(SDC_FILES) \
	  $(SYNTH_FILES) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS) --value threads=$(THREADS) \
	  --value clk=$(CLK_PERIOD_NS),$(CLK_UNCERTAINTY_NS)

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/$(TOP).v scripts/flow/cell_count.py
	@$(PYTHON) scripts/flow/cell_count.py $< --out $@

# Floorplan, macros, scan flops and power grid
floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/cells.txt FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(SYNTH_DIR)/$(TOP).v $(SDC_FILES) $(FLOW_FILES) \
	  flow/floorplan.py flow/macros.tcl flow/rows.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl \
	  flow/spare_cells.tcl flow/pdn.tcl flow/supply_pins.tcl flow/report.tcl $(ADDITIONAL_LEFS) --value threads=$(THREADS)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha
	@echo "floorplan: macro plan"
	@$(PYTHON) flow/floorplan.py --site-lef $(SITE_LEF) --plan $(MACRO_PLAN) --summary $(FLOORPLAN_DIR)/plan.txt
	@rm -rf $(ORFS_DIR)
	@mkdir -p $(RESULTS)
	@cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	@cat $(FUNC_SDC) > $(RESULTS)/1_2_yosys.sdc
	@echo "floorplan: netlist, outline, macros, scan flops, power grid"
	@$(TIME) $(ORFS) do-1_synth do-floorplan > $(FLOORPLAN_DIR)/flow.log 2>&1 \
	  || { tail -30 $(FLOORPLAN_DIR)/flow.log; echo "floorplan: FAIL, see $(FLOORPLAN_DIR)/flow.log"; exit 1; }
	@tail -1 $(FLOORPLAN_DIR)/flow.log
	@cp $(RESULTS)/2_floorplan.sdc $(FLOORPLAN_DIR)/$(TOP).sdc
	@cp $(RESULTS)/2_floorplan.odb $@
	$(call on_stage,flow/report.tcl,$(FLOORPLAN_DIR),REPORT_STAGE=floorplan)
	@cat $(FLOORPLAN_DIR)/summary.txt

# Global and detailed placement, restarted from the floorplan database
place: $(PLACE_DIR)/$(TOP).odb

$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(FLOORPLAN_DIR)/$(TOP).odb $(FLOORPLAN_DIR)/$(TOP).sdc \
	  $(FLOW_FILES) flow/pin_bands.tcl flow/pins.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/report.tcl flow/clock_arrival.tcl \
	  $(if $(GRADE)$(RELEASE),flow/reference_pins.tcl flow/reference_pins_status.tcl flow/spare_cells.tcl $(REFERENCE_PINS_DEF)) --value threads=$(THREADS)

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha
	@mkdir -p $(RESULTS)
	@cp $(FLOORPLAN_DIR)/$(TOP).odb $(RESULTS)/2_floorplan.odb
	@cp $(FLOORPLAN_DIR)/$(TOP).sdc $(RESULTS)/2_floorplan.sdc
	@rm -f $(RESULTS)/3_*
	@echo "place: global placement, pins, repair, detailed placement"
	@$(TIME) $(ORFS) do-place > $(PLACE_DIR)/flow.log 2>&1 \
	  || { tail -30 $(PLACE_DIR)/flow.log; echo "place: FAIL, see $(PLACE_DIR)/flow.log"; exit 1; }
	@tail -1 $(PLACE_DIR)/flow.log
	@cp $(RESULTS)/3_place.sdc $(PLACE_DIR)/$(TOP).sdc
	@cp $(REPORTS)/scan_chains.txt $(PLACE_DIR)/scan_chains.txt
	@cp $(REPORTS)/scan_enable_tree.txt $(PLACE_DIR)/scan_enable_tree.txt
	@cp $(RESULTS)/3_place.odb $@
	$(call on_stage,flow/report.tcl,$(PLACE_DIR),REPORT_STAGE=place)
	@cat $(PLACE_DIR)/summary.txt

# Clock trees, macro clocks and timing repair, restarted from the placed database
cts: $(CTS_DIR)/$(TOP).odb

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/$(TOP).odb FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(PLACE_DIR)/$(TOP).odb $(PLACE_DIR)/$(TOP).sdc $(SDC_FILES) \
	  $(FLOW_FILES) flow/clock_repair.tcl flow/port_buffers.tcl flow/macro_clocks.tcl flow/clock_balance.tcl flow/clock_arrival.tcl \
	  flow/report.tcl --value threads=$(THREADS)

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha
	@echo "cts: clock trees, macro clocks, setup and hold repair"
	$(call run_orfs,$(CTS_DIR),$(PLACE_DIR),3_place,4_cts,do-cts)
	$(call on_stage,flow/report.tcl,$(CTS_DIR),REPORT_STAGE=cts)
	@cat $(CTS_DIR)/summary.txt

# Global routing, repair and antennas, restarted from the clock tree database
grt: $(GRT_DIR)/$(TOP).odb

$(GRT_DIR)/inputs.sha: $(CTS_DIR)/$(TOP).odb FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(CTS_DIR)/$(TOP).odb $(CTS_DIR)/$(TOP).sdc \
	  $(FLOW_FILES) flow/fastroute.tcl flow/route_repair.tcl flow/clock_balance.tcl flow/clock_arrival.tcl \
	  flow/report.tcl --value threads=$(THREADS)

# The last incremental route writes the congestion report that the summary counts
$(GRT_DIR)/$(TOP).odb: $(GRT_DIR)/inputs.sha
	@echo "grt: global routing, repair, antennas"
	@rm -f $(REPORTS)/congestion*.rpt
	$(call run_orfs,$(GRT_DIR),$(CTS_DIR),4_cts,5_1_grt,do-grt)
	@cp $(REPORTS)/congestion_final.rpt $(GRT_DIR)/congestion.rpt
	$(call on_stage,flow/report.tcl,$(GRT_DIR),REPORT_STAGE=grt)
	@cat $(GRT_DIR)/summary.txt

# Detailed routing and fill, restarted from the global route database
route: $(ROUTE_DIR)/$(TOP).odb

$(ROUTE_DIR)/inputs.sha: $(GRT_DIR)/$(TOP).odb FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(GRT_DIR)/$(TOP).odb $(GRT_DIR)/$(TOP).sdc \
	  $(FLOW_FILES) flow/decap.tcl flow/clock_arrival.tcl flow/report.tcl --value threads=$(THREADS)

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha
	@echo "route: detailed routing, antennas, fill"
	@rm -f $(REPORTS)/5_route_drc.rpt*
	$(call run_orfs,$(ROUTE_DIR),$(GRT_DIR),5_1_grt,5_route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@cp $(REPORTS)/5_route_drc.rpt $(ROUTE_DIR)/drc.rpt
	$(call on_stage,flow/report.tcl,$(ROUTE_DIR),REPORT_STAGE=route)
	@cat $(ROUTE_DIR)/summary.txt

# ECO on the extracted routed layout, and the GDS, restarted from the routed database
eco: $(ECO_DIR)/$(TOP).gds

$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/$(TOP).odb FORCE
	@$(PYTHON) scripts/flow/stamp.py $@ $(ROUTE_DIR)/$(TOP).odb $(ROUTE_DIR)/$(TOP).sdc \
	  $(FLOW_FILES) flow/eco.tcl flow/eco_steps.tcl flow/eco_hold.tcl flow/port_buffers.tcl flow/clock_arrival.tcl flow/report.tcl \
	  flow/scan_enable.tcl $(SDC_FILES) --value threads=$(THREADS)

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha
	@echo "eco: slew and capacitance repair on the extracted wires"
	@mkdir -p $(ECO_DIR)
	@cp $(ROUTE_DIR)/$(TOP).odb $(ECO_DIR)/route.odb
	@cp $(ROUTE_DIR)/$(TOP).sdc $(ECO_DIR)/route.sdc
	@rm -f $@ $(ECO_DIR)/$(TOP).sdc
	$(call on_stage,flow/eco.tcl,$(ECO_DIR),ECO_INPUT=route)
	@grep -h "^eco:" $(ECO_DIR)/eco.log
	$(if $(ECO_HOLD_SDC),$(call on_stage,flow/eco_hold.tcl,$(ECO_DIR)))
	$(if $(ECO_HOLD_SDC),@grep -h "^eco:" $(ECO_DIR)/eco_hold.log)
	$(call on_stage,flow/report.tcl,$(ECO_DIR),REPORT_STAGE=eco)
	@cat $(ECO_DIR)/summary.txt
	$(call on_stage,flow/scan_enable.tcl,$(ECO_DIR),SCAN_ENABLE_DATABASE=$(abspath $(ECO_DIR)/$(TOP).odb) \
	  SCAN_ENABLE_SPEF=$(abspath $(ECO_DIR)/$(TOP).spef) SCAN_ENABLE_SDC=constraints/porlock_capture.sdc \
	  SCAN_ENABLE_LIBS="$(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)" SCAN_ENABLE_DIR=$(abspath $(ECO_DIR)))
	@cat $(ECO_DIR)/scan_enable.txt

# The technology file of the merge finds its LEFs relative to the DEF, so the
# DEF is streamed from the flow's results folder, where those paths start
$(ECO_DIR)/$(TOP).gds: $(ECO_DIR)/$(TOP).odb
	@echo "eco: GDS"
	@cp $(ECO_DIR)/$(TOP).def $(RESULTS)/6_final.def
	@rm -f $(RESULTS)/6_final.gds
	@$(ORFS) do-gds > $(ECO_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds.log; echo "eco: GDS FAIL, see $(ECO_DIR)/gds.log"; exit 1; }
	@cp $(RESULTS)/6_final.gds $@
	@ls -l $@

# Release 1.2 sources. The patches of eco/ apply to a copy of the sources of
# release 1.1, which stays frozen. Release 1.2, the 135 MHz grade and release
# 2.0 start from this copy.
PATCHED_BUILD  ?= build/$(TOP)-eco
PATCHED_SRC    := $(PATCHED_BUILD)/src
PATCHED_DESIGN := $(PATCHED_BUILD)/design.json
ECO_PATCHES    := $(sort $(wildcard eco/*.patch))
ECO_COPIED     := rtl model tb tests doc constraints design.json

.PHONY: eco-source eco-synth eco-equivalence formal-eco formal-round-robin-eco

eco-source: $(PATCHED_DESIGN)

$(PATCHED_BUILD)/source.sha: FORCE
	@mkdir -p $(PATCHED_BUILD)
	@$(PYTHON) scripts/flow/stamp.py $@ $(ECO_PATCHES) scripts/flow/eco_design.py \
	  $(shell git ls-files $(ECO_COPIED))

$(PATCHED_DESIGN): $(PATCHED_BUILD)/source.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco-source: no patch in eco/"; exit 1; }
	@rm -rf $(PATCHED_SRC)
	@mkdir -p $(PATCHED_SRC)
	@tar -cf - $(shell git ls-files $(ECO_COPIED)) | tar -xf - -C $(PATCHED_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -p1 -s --forward --no-backup-if-mismatch -d $(PATCHED_SRC) < $$patch \
	    || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@$(PYTHON) scripts/flow/eco_design.py $(PATCHED_SRC)/design.json --root $(PATCHED_SRC) --out $@

# Enable duty of each register bank in the workload run, with the bank
# monitor bound into the release 1.2 RTL
.PHONY: bank-duty power-breakdown

bank-duty: $(PATCHED_DESIGN)
	@$(PYTHON) scripts/sim/bank_duty.py --design $(PATCHED_DESIGN) --work $(PATCHED_BUILD)/bank_duty --threads $(THREADS)

# Power by group and by unit from a sign-off run's power check, such as
# `signoff run signoff/porlock_12.toml --only power --out build/breakdown-1.2`
POWER_RUN ?= build/breakdown-1.2

power-breakdown:
	@$(PYTHON) scripts/flow/power_breakdown.py $(POWER_RUN)

# Saving of each gated bank of release 2.0, derived from release 1.2's power
# run, with the banks read from release 2.0's synthesized netlist
.PHONY: gating-saving

gating-saving:
	@$(PYTHON) scripts/flow/gating_saving.py --power-run $(POWER_RUN) --release2 build/$(TOP)-2/synth/$(TOP).v \
	  --out build/gating_saving

eco-synth: $(PATCHED_DESIGN)
	@$(MAKE) --no-print-directory synth BUILD=$(PATCHED_BUILD) DESIGN=$(PATCHED_SRC)/design.json

# Prove the patched RTL's synthesis against the patched RTL, the link that
# the sign-off's own RTL comparison leaves to random runs for a few registers
eco-equivalence: eco-synth
	@$(MAKE) --no-print-directory equivalence BUILD=$(PATCHED_BUILD) DESIGN=$(PATCHED_SRC)/design.json

# Release 1.2: the patched sources laid out anew on the outline, pins and
# supply taps of release 1.1, with the settings of flow/release_12.mk.
# `make release12-STAGE` runs any stage above on it in its own build folder,
# such as release12-place or release12-eco.
RELEASE12_BUILD ?= build/$(TOP)-12
RELEASE12_MAKE   = $(MAKE) --no-print-directory BUILD=$(RELEASE12_BUILD) DESIGN=$(PATCHED_SRC)/design.json RELEASE=12 CONFIGURATION=porlock-12 \
                   REFERENCE_PINS_DEF=$(abspath $(PLACE_DIR)/$(TOP).def)

# The pins of release 1.2 are those that the release 1.1 placement wrote
release12-%: $(PATCHED_DESIGN) $(PLACE_DIR)/$(TOP).odb
	@$(RELEASE12_MAKE) $*

# The final layout of release 1.2, for the targets of the top level that
# read it, such as the hand-off and the drop-in check
ifeq ($(GRADE)$(RELEASE),)
$(RELEASE12_BUILD)/eco/$(TOP).gds: $(PATCHED_DESIGN) $(PLACE_DIR)/$(TOP).odb FORCE
	@$(RELEASE12_MAKE) eco
endif

# Metal-only ECO of the final 1.1 database, which made the layout of release
# 1.2 up to commit cec4e05 (scripts/eco/README.rst). Neither make signoff,
# make handoff nor CI runs it. The patched RTL's synthesis is its reference
# of equivalence.
METAL_BUILD   := $(PATCHED_BUILD)
METAL_DIR     := $(METAL_BUILD)/layout
METAL_ORFS    := $(abspath $(METAL_BUILD)/orfs)
METAL_RESULTS := $(METAL_ORFS)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base

.PHONY: metal-eco eco-masks eco-masks-test

metal-eco: eco-synth $(METAL_DIR)/$(TOP).gds

$(METAL_DIR)/inputs.sha: $(ECO_DIR)/$(TOP).odb FORCE
	@mkdir -p $(METAL_DIR)
	@$(PYTHON) scripts/flow/stamp.py $@ $(ECO_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).sdc $(PLACE_DIR)/scan_chains.txt \
	  $(FLOW_FILES) flow/metal_eco.tcl flow/metal_eco_avoid.txt flow/metal_eco_repeat.txt flow/metal_eco_route.tcl flow/metal_eco_final.tcl \
	  scripts/eco/hold_wires.py scripts/eco/check_eco.py flow/report.tcl flow/clock_arrival.tcl flow/scan_enable.tcl \
	  $(SDC_FILES) --value threads=$(THREADS)

$(METAL_DIR)/$(TOP).odb: $(METAL_DIR)/inputs.sha
	@echo "metal-eco: spare cells of the 1.1 layout take the 1.2 change"
	@cp $(ECO_DIR)/$(TOP).odb $(METAL_DIR)/start.odb
	@cp $(ECO_DIR)/$(TOP).sdc $(METAL_DIR)/start.sdc
	@rm -f $@ $(METAL_DIR)/$(TOP).sdc
	$(call on_stage,flow/metal_eco.tcl,$(METAL_DIR),ECO_INPUT=start ECO_CHAINS=$(abspath $(PLACE_DIR)/scan_chains.txt) \
	  ECO_AVOID=$(abspath flow/metal_eco_avoid.txt) ECO_REPEAT=$(abspath flow/metal_eco_repeat.txt))
	@grep -h "^metal_eco:" $(METAL_DIR)/metal_eco.log | grep -v "^metal_eco: [a-z0-9]* *spare_\|^metal_eco: scan:" || true
	@echo "metal-eco: route the changed nets around the held wires of all others"
	@$(PYTHON) scripts/eco/hold_wires.py hold $(METAL_DIR)/edited.def --nets $(METAL_DIR)/route_nets.txt \
	  --lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef --out $(METAL_DIR)/held.def
	$(call on_stage,flow/metal_eco_route.tcl,$(METAL_DIR))
	@$(PYTHON) scripts/eco/hold_wires.py splice $(METAL_DIR)/edited.def --nets $(METAL_DIR)/route_nets.txt \
	  --routed $(METAL_DIR)/held_routed.def --out $(METAL_DIR)/final.def
	$(call on_stage,flow/metal_eco_final.tcl,$(METAL_DIR))
	@grep -h "^metal_eco:\|Number of violations" $(METAL_DIR)/metal_eco_final.log
	@cp $(METAL_DIR)/edited.sdc $(METAL_DIR)/$(TOP).sdc
	$(call on_stage,flow/report.tcl,$(METAL_DIR),REPORT_STAGE=eco)
	@cat $(METAL_DIR)/summary.txt
	$(call on_stage,flow/scan_enable.tcl,$(METAL_DIR),SCAN_ENABLE_DATABASE=$(abspath $(METAL_DIR)/$(TOP).odb) \
	  SCAN_ENABLE_SPEF=$(abspath $(METAL_DIR)/$(TOP).spef) SCAN_ENABLE_SDC=constraints/porlock_capture.sdc \
	  SCAN_ENABLE_LIBS="$(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)" SCAN_ENABLE_DIR=$(abspath $(METAL_DIR)))
	@cat $(METAL_DIR)/scan_enable.txt
	@$(PYTHON) scripts/eco/check_eco.py $(ECO_DIR)/$(TOP).def $(METAL_DIR)/$(TOP).def \
	  --chains $(METAL_DIR)/scan_chains.txt --spares $(METAL_DIR)/spares.txt --used $(METAL_DIR)/spares_used.txt

$(METAL_DIR)/$(TOP).gds: $(METAL_DIR)/$(TOP).odb
	@echo "metal-eco: GDS"
	@mkdir -p $(METAL_RESULTS) $(METAL_ORFS)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
	@cp $(METAL_DIR)/$(TOP).def $(METAL_RESULTS)/6_final.def
	@rm -f $(METAL_RESULTS)/6_final.gds
	@$(ORFS) WORK_HOME=$(METAL_ORFS) do-gds > $(METAL_DIR)/gds.log 2>&1 \
	  || { tail -20 $(METAL_DIR)/gds.log; echo "metal-eco: GDS FAIL, see $(METAL_DIR)/gds.log"; exit 1; }
	@cp $(METAL_RESULTS)/6_final.gds $@
	@ls -l $@

# Masks that the ECO changes, from a layer-by-layer comparison of the two
# GDS files, and the comparison seen to fail on a copy with one moved cell
MASKS_DIR := $(METAL_BUILD)/masks

eco-masks: $(ECO_DIR)/$(TOP).gds $(METAL_DIR)/$(TOP).gds
	@echo "eco-masks: masks of the 1.2 layout against the 1.1 layout"
	@mkdir -p $(MASKS_DIR)
	@$(KLAYOUT_PYTHON) scripts/eco/compare_masks.py $^ $(TOP) --jobs 4 > $(MASKS_DIR)/masks.txt \
	  || { tail -5 $(MASKS_DIR)/masks.txt; exit 1; }
	@tail -1 $(MASKS_DIR)/masks.txt

eco-masks-test: $(ECO_DIR)/$(TOP).gds
	@mkdir -p $(MASKS_DIR)
	@$(KLAYOUT_PYTHON) scripts/eco/move_cell.py $< $(MASKS_DIR)/moved.gds
	@! $(KLAYOUT_PYTHON) scripts/eco/compare_masks.py $< $(MASKS_DIR)/moved.gds $(TOP) --jobs 4 > $(MASKS_DIR)/moved.txt
	@grep -q "^masks: FAIL .*moved sg13g2_" $(MASKS_DIR)/moved.txt
	@$(KLAYOUT_PYTHON) scripts/eco/move_cell.py $< $(MASKS_DIR)/metal2.gds --add-rect 10/0 0.5 0.5 0.7 1.5
	@$(KLAYOUT_PYTHON) scripts/eco/compare_masks.py $< $(MASKS_DIR)/metal2.gds $(TOP) --jobs 4 > $(MASKS_DIR)/metal2.txt
	@grep -q "^masks: PASS base layers unchanged, 1 metal masks changed: Metal2$$" $(MASKS_DIR)/metal2.txt
	@echo "eco-masks-test: PASS"

# Strict antenna check of release 1.2's final GDS, in which a diode protects
# a gate only at the layers where it is already joined to the gate's net
ANTENNA_GDS      ?= $(RELEASE12_BUILD)/eco/$(TOP).gds
ANTENNA_DIR      ?= $(RELEASE12_BUILD)/antenna
ANTENNA_THREADS  ?= $(THREADS)
ANTENNA_TEST_DIR := $(BUILD)/antenna-test

.PHONY: antenna-strict antenna-strict-test

antenna-strict: $(ANTENNA_GDS)
	@echo "antenna-strict: $< with $(ANTENNA_THREADS) threads"
	@$(PYTHON) scripts/checks/antenna_strict.py $< --top $(TOP) --out $(ANTENNA_DIR) --threads $(ANTENNA_THREADS)

antenna-strict-test:
	@rm -rf $(ANTENNA_TEST_DIR)
	@$(KLAYOUT_PYTHON) scripts/checks/antenna_cases.py $(ANTENNA_TEST_DIR)
	@$(PYTHON) scripts/checks/test_antenna_strict.py $(ANTENNA_TEST_DIR)

# The hand-off and its tester program come from the final layout of a
# release or grade, its own ECO stage, with the chains of its placement and
# the testbenches of the release 1.2 sources. At the top level that is
# release 1.2 in its own build folder, and `make handoff` then also writes
# the views of the grade that HANDOFF_GRADE names and of release 2.0. No
# layout uses a spare cell, so no change joins the example faults, except
# the register clock gates of release 2.0.
ifeq ($(GRADE)$(RELEASE),)
HANDOFF_SOURCE    ?= $(RELEASE12_BUILD)/eco
HANDOFF_DIR       ?= $(RELEASE12_BUILD)/handoff
HANDOFF_CHAINS    ?= $(RELEASE12_BUILD)/place/scan_chains.txt
HANDOFF_MBIST_LOG ?= $(RELEASE12_BUILD)/netsim/mbist/sim.log
HANDOFF_TAP       ?= $(PATCHED_SRC)/rtl/porlock_tap.sv
HANDOFF_SIM_ARGS  ?= SIM_TESTS=$(PATCHED_SRC)/tests/netlist NETSIM_DIR=$(RELEASE12_BUILD)/netsim
HANDOFF_LIMITS    ?= signoff/$(TOP).limits.toml
HANDOFF_GRADE     ?= $(GRADE_NAME)
HANDOFF_RELEASE   ?= 2
ATPG_NETLIST      ?= $(RELEASE12_BUILD)/eco/$(TOP).v
ATPG_CHAINS       ?= $(RELEASE12_BUILD)/place/scan_chains.txt
ATPG_DIR          ?= $(RELEASE12_BUILD)/atpg
PATTERNS_DIR      ?= $(RELEASE12_BUILD)/patterns
PATTERNS_CHANGED  ?=
else
HANDOFF_SOURCE    ?= $(ECO_DIR)
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_CHAINS    ?= $(PLACE_DIR)/scan_chains.txt
HANDOFF_MBIST_LOG ?= $(BUILD)/netsim/mbist/sim.log
HANDOFF_TAP       ?= $(if $(filter 2,$(RELEASE)),rtl2/porlock_tap.sv,$(PATCHED_SRC)/rtl/porlock_tap.sv)
HANDOFF_SIM_ARGS  ?= SIM_TESTS=$(PATCHED_SRC)/tests/netlist NETSIM_DIR=$(BUILD)/netsim
HANDOFF_LIMITS    ?= $(if $(GRADE),signoff/$(TOP)_$(GRADE).limits.toml,signoff/$(TOP).limits.toml)
ATPG_NETLIST      ?= $(ECO_DIR)/$(TOP).v
ATPG_CHAINS       ?= $(PLACE_DIR)/scan_chains.txt
ATPG_DIR          ?= $(BUILD)/atpg
PATTERNS_DIR      ?= $(BUILD)/patterns
PATTERNS_CHANGED  ?= $(if $(filter 2,$(RELEASE)),$(BUILD)/register_gates.txt)
SIM_NETLIST       ?= $(ECO_DIR)/$(TOP).v
SIM_CHAINS        ?= $(PLACE_DIR)/scan_chains.txt
SIM_TESTS         ?= $(PATCHED_SRC)/tests/netlist
endif

# The register clock gates of release 2.0, whose faults join the example
# faults of the tester program, so that enable faults are injected too
$(BUILD)/register_gates.txt: $(ECO_DIR)/$(TOP).v
	@sed -n 's/^ *sg13g2_slgcp_1 \\\([^ ]*u_gate_[^ ]*\) .*/\1/p' $< > $@
	@test -s $@ || { echo "register_gates: no register clock gate in $<"; rm -f $@; exit 1; }
	@echo "register_gates: $$(wc -l < $@) register clock gates in $@"

ifeq ($(RELEASE),2)
$(PATTERNS_DIR)/inputs.sha: $(BUILD)/register_gates.txt
endif

# Targets that the sign-off command does not measure, on the final layout and
# its MBIST run, which must have run at the clk period of the release or grade
.PHONY: check-targets

check-targets:
	@$(PYTHON) scripts/checks/check_targets.py $(HANDOFF_SOURCE)/$(TOP).def --mbist-log $(HANDOFF_MBIST_LOG) \
	  --clk-period $(CLK_PERIOD_NS) $(if $(CONFIGURATION),--configuration $(CONFIGURATION))

# Sign-off of releases 1.1, 1.2 and 2.0 and of the 135 MHz grade, from a
# clean checkout to the reports. The command runs on the four
# configurations. Then the own netlist simulations, target checks and spare
# access checks run on the final layouts of 1.2, the grade and 2.0, with the
# drop-in check of the grade against 1.2 and the clock gate test of 2.0,
# whatever the first ones give. SIGNOFF_ARGS passes options such as
# --release to every run of the command, and RELEASE12_SIGNOFF_ARGS,
# GRADE_SIGNOFF_ARGS and RELEASE2_SIGNOFF_ARGS to that of 1.2, the grade and
# 2.0 alone, such as --record.
SIGNOFF_ARGS          ?=
RELEASE12_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRADE_SIGNOFF_ARGS    ?= $(SIGNOFF_ARGS)
RELEASE2_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

signoff: $(ECO_DIR)/$(TOP).gds release12-eco grade-eco release2-eco
	@status=0; failures=; \
	signoff run signoff/porlock.toml -j $(THREADS) $(SIGNOFF_ARGS) || { status=1; failures="$$failures 1.1"; }; \
	signoff run signoff/porlock_12.toml -j $(THREADS) $(RELEASE12_SIGNOFF_ARGS) || { status=1; failures="$$failures 1.2"; }; \
	signoff run signoff/porlock_135.toml -j $(THREADS) $(GRADE_SIGNOFF_ARGS) || { status=1; failures="$$failures grade"; }; \
	signoff run signoff/porlock_2.toml -j $(THREADS) $(RELEASE2_SIGNOFF_ARGS) || { status=1; failures="$$failures 2.0"; }; \
	$(RELEASE12_MAKE) netlist-sims || { status=1; failures="$$failures netlist-sims-1.2"; }; \
	$(RELEASE12_MAKE) check-targets || { status=1; failures="$$failures targets-1.2"; }; \
	$(MAKE) --no-print-directory spare-access SPARE_ACCESS_DEF=$(RELEASE12_BUILD)/eco/$(TOP).def \
	  || { status=1; failures="$$failures spare-access-1.2"; }; \
	$(GRADE_MAKE) netlist-sims || { status=1; failures="$$failures netlist-sims-grade"; }; \
	$(GRADE_MAKE) check-targets || { status=1; failures="$$failures targets-grade"; }; \
	$(MAKE) --no-print-directory spare-access || { status=1; failures="$$failures spare-access-grade"; }; \
	$(MAKE) --no-print-directory drop-in || { status=1; failures="$$failures drop-in-grade"; }; \
	$(RELEASE2_MAKE) netlist-sims || { status=1; failures="$$failures netlist-sims-2.0"; }; \
	$(RELEASE2_MAKE) check-targets || { status=1; failures="$$failures targets-2.0"; }; \
	$(MAKE) --no-print-directory spare-access SPARE_ACCESS_DEF=$(RELEASE2_BUILD)/eco/$(TOP).def \
	  || { status=1; failures="$$failures spare-access-2.0"; }; \
	$(MAKE) --no-print-directory gate-test || { status=1; failures="$$failures gate-test-2.0"; }; \
	$(MAKE) --no-print-directory gate-test-fault || { status=1; failures="$$failures gate-test-fault-2.0"; }; \
	test -z "$$failures" || echo "signoff: failed:$$failures"; \
	exit $$status

# The 135 MHz grade: the release 1.2 sources as eco-source makes them,
# unchanged, laid out anew in a build folder of its own with the settings of
# flow/grade_135.mk. `make grade-STAGE` runs any stage above on the grade,
# such as grade-place or grade-eco.
GRADE_NAME   ?= 135
GRADE_BUILD  ?= build/$(TOP)-$(GRADE_NAME)
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_FLOW   := $(GRADE_BUILD)/flow_design.json
GRADE_PINS   := $(PLACE_DIR)/$(TOP).def
GRADE_MAKE    = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_FLOW) GRADE=$(GRADE_NAME) CONFIGURATION=porlock-$(GRADE_NAME) \
                REFERENCE_PINS_DEF=$(abspath $(GRADE_PINS))

.PHONY: grade-source grade-settings

grade-source: $(GRADE_DESIGN)

grade-settings:
	@echo "$(CLK_PERIOD_NS)"

$(GRADE_BUILD)/source.sha: $(PATCHED_DESIGN) FORCE
	@mkdir -p $(GRADE_BUILD)
	@$(PYTHON) scripts/flow/stamp.py $@ $(PATCHED_DESIGN) scripts/flow/grade_design.py flow/grade_$(GRADE_NAME).mk

$(GRADE_DESIGN): $(GRADE_BUILD)/source.sha
	@$(PYTHON) scripts/flow/grade_design.py $(PATCHED_DESIGN) \
	  --period $$($(MAKE) --no-print-directory -s GRADE=$(GRADE_NAME) grade-settings) --out $@ --flow-out $(GRADE_FLOW)

# The pins of release 1.2 are those that the release 1.1 placement wrote
grade-%: $(GRADE_DESIGN) $(PLACE_DIR)/$(TOP).odb
	@$(GRADE_MAKE) $*

# Release 2.0: the release 1.2 function with gated register clocks, on an
# outline of its own. Its RTL is whole files, those that differ from release
# 1.1 in rtl2/ and the rest in rtl/, read in the order of rtl2/sources.txt,
# with the testbench, model and tests of the release 1.2 sources.
# `make release2-STAGE` runs any stage above on it, in its own build folder,
# with the settings of flow/release_2.mk.
RELEASE2_BUILD   ?= build/$(TOP)-2
RELEASE2_DESIGN  := $(RELEASE2_BUILD)/design.json
RELEASE2_FLOW    := $(RELEASE2_BUILD)/flow_design.json
RELEASE2_SOURCES := rtl2/sources.txt
RELEASE2_SDC     := constraints/porlock_flow_2.sdc
RELEASE2_MAKE     = $(MAKE) --no-print-directory BUILD=$(RELEASE2_BUILD) DESIGN=$(RELEASE2_FLOW) RELEASE=2 CONFIGURATION=porlock-2 \
                    REFERENCE_PINS_DEF=$(abspath $(GRADE_PINS))

.PHONY: release2-source

release2-source: $(RELEASE2_DESIGN)

$(RELEASE2_BUILD)/source.sha: $(PATCHED_DESIGN) FORCE
	@mkdir -p $(RELEASE2_BUILD)
	@$(PYTHON) scripts/flow/stamp.py $@ $(PATCHED_DESIGN) scripts/flow/release_design.py $(RELEASE2_SOURCES) \
	  $(wildcard rtl2/*.sv) $(RELEASE2_SDC) doc/specification.rst

$(RELEASE2_DESIGN): $(RELEASE2_BUILD)/source.sha
	@$(PYTHON) scripts/flow/release_design.py $(PATCHED_DESIGN) --rtl rtl2 --sources $(RELEASE2_SOURCES) \
	  --flow-sdc $(RELEASE2_SDC) --spec doc/specification.rst --out $@ --flow-out $(RELEASE2_FLOW)

# The pins of release 1.2 are those that the release 1.1 placement wrote
release2-%: $(RELEASE2_DESIGN) $(PLACE_DIR)/$(TOP).odb
	@$(RELEASE2_MAKE) $*

# Count the open cycles of every register clock gate in the workload run
# against its bank's loads, and check the macro clock gates in the workload
# and MBIST runs. The fault target passes only when the test fails on each
# of its RTL copies with a gate held open.
GATE_TEST_DIR := $(RELEASE2_BUILD)/gate_test

.PHONY: gate-test gate-test-fault

gate-test: $(RELEASE2_DESIGN)
	@$(PYTHON) scripts/checks/gate_test.py check --design $(RELEASE2_DESIGN) --work $(GATE_TEST_DIR) \
	  --threads $(THREADS)

gate-test-fault: $(RELEASE2_DESIGN)
	@$(PYTHON) scripts/checks/gate_test.py fault --design $(RELEASE2_DESIGN) --work $(GATE_TEST_DIR)/fault \
	  --threads $(THREADS)

# Equivalence of the synthesized and the placed netlist with the RTL
equivalence: $(SYNTH_DIR)/$(TOP).v
	@$(call prove_equal,$(SYNTH_DIR)/$(TOP).v,$(EQUIV_DIR)/synth)

equivalence-place: $(PLACE_DIR)/$(TOP).odb
	@$(call prove_equal,$(PLACE_DIR)/$(TOP).v,$(EQUIV_DIR)/place,--const scan_en=0 --remove-port scan_out)

# Worst setup path of each group at the slow corner, on the database of a
# stage, with the func constraints of the period that the call gives
PATHS_DIR   ?= $(PLACE_DIR)
PATHS_STAGE ?= $(notdir $(PATHS_DIR))
PATHS_SPEF  ?=

.PHONY: paths
paths:
	$(call on_stage,flow/path_groups.tcl,$(PATHS_DIR),PATHS_STAGE=$(PATHS_STAGE) PATHS_SDC=constraints/$(TOP)_func.sdc PATHS_SPEF=$(PATHS_SPEF))
	@cat $(PATHS_DIR)/path_groups.txt

# Flow checks on the placed design
checks: $(PLACE_DIR)/$(TOP).odb
	$(call on_stage,flow/checks.tcl,$(PLACE_DIR),CHECK_SDC="$(FUNC_SDC)")
	@grep -h "^check" $(PLACE_DIR)/checks.log

# Supply drop estimate on the placed design
grid: $(PLACE_DIR)/$(TOP).odb
	$(call on_stage,flow/grid_estimate.tcl,$(PLACE_DIR))
	@grep -h "Total power\|Worstcase IR drop\|Percentage drop" $(PLACE_DIR)/drop_VDD.txt $(PLACE_DIR)/drop_VSS.txt

# Proof that every macro access falls on an open macro clock, in the tree
# that the first argument names
define macro_clock_proof
	@rm -rf $(2)
	@mkdir -p $(2)
	@cd $(1) && sby --prefix $(2)/macro_clock -f tb/formal/macro_clock.sby > $(2)/sby.log 2>&1 \
	  || { tail -20 $(2)/sby.log; echo "$@: FAIL, see $(2)/sby.log"; exit 1; }
	@grep -h "DONE" $(2)/sby.log
	@echo "$@: PASS"
endef

formal:
	$(call macro_clock_proof,.,$(abspath $(BUILD)/formal))

# The same proof on the release 1.2 sources
formal-eco: $(PATCHED_DESIGN)
	$(call macro_clock_proof,$(PATCHED_SRC),$(abspath $(PATCHED_BUILD)/formal_clock))

# Induction of the two round_robin mutants at the linker's ports, and the
# pointer that steps by two, which must fail. The proof reads its sources
# from the working folder, so the recipe enters the tree that it is given and
# writes to an absolute output folder.
FORMAL_JOBS  ?= 3
FORMAL_LIMIT ?= 4800

define round_robin_proof
	@mkdir -p $(2)
	@cd $(1) && for task in reset_value trailer_sent; do \
	  sby -f --prefix $(2)/rr tb/formal/round_robin.sby $$task \
	    > $(2)/rr_$$task.log 2>&1 \
	    || { tail -20 $(2)/rr_$$task.log; echo "$@: $$task base case FAIL"; exit 1; }; \
	  JOBS=$(FORMAL_JOBS) LIMIT=$(FORMAL_LIMIT) python3 tb/formal/round_robin_copy.py step $$task \
	    $(2)/rr_step_$$task > $(2)/rr_step_$$task.log 2>&1 \
	    || { tail -20 $(2)/rr_step_$$task.log; echo "$@: $$task step FAIL"; exit 1; }; \
	done
	@cd $(1) && sby -f --prefix $(2)/rr tb/formal/round_robin.sby double_step \
	  > $(2)/rr_double_step.log 2>&1; \
	  grep -q "DONE (FAIL" $(2)/rr_double_step.log \
	  || { tail -20 $(2)/rr_double_step.log; echo "$@: double_step did not fail"; exit 1; }
	@echo "$@: PASS"
endef

formal-round-robin:
	$(call round_robin_proof,.,$(abspath $(BUILD)/formal))

# The same proof on the release 1.2 sources
formal-round-robin-eco: $(PATCHED_DESIGN)
	$(call round_robin_proof,$(PATCHED_SRC),$(abspath $(PATCHED_BUILD)/formal))

# Drop-in check of the 135 MHz grade: outline, pins, supply taps and abstract
# against those of release 1.2. Each abstract is written by the hand-off's
# rule from its own final layout. A DROP_IN_SOURCE other than the 1.2 layout
# is only read.
DROP_IN_SOURCE     ?= $(RELEASE12_BUILD)/eco
DROP_IN_REFERENCE  ?= $(RELEASE12_BUILD)/handoff
DROP_IN_ABSTRACT   ?= $(GRADE_BUILD)/handoff
DROP_IN_TEST_DIR   := $(GRADE_BUILD)/drop-in-test
DROP_IN_PIN        ?= apb_paddr[0]
DROP_IN_GRADE_FILES = --def $(GRADE_BUILD)/eco/$(TOP).def --lef $(DROP_IN_ABSTRACT)/$(TOP).lef
DROP_IN_SELF        = --reference-def $(GRADE_BUILD)/eco/$(TOP).def --reference-lef $(DROP_IN_ABSTRACT)/$(TOP).lef \
                      --reference-name 'the original'

.PHONY: drop-in drop-in-test drop-in-reference drop-in-abstract

drop-in-reference:
	@$(MAKE) --no-print-directory $(DROP_IN_REFERENCE)/$(TOP).lef HANDOFF_SOURCE=$(DROP_IN_SOURCE) \
	  HANDOFF_DIR=$(DROP_IN_REFERENCE)

drop-in-abstract: $(GRADE_DESIGN)
	@$(GRADE_MAKE) $(DROP_IN_ABSTRACT)/$(TOP).lef HANDOFF_SOURCE=$(GRADE_BUILD)/eco HANDOFF_DIR=$(DROP_IN_ABSTRACT)

drop-in: drop-in-reference drop-in-abstract
	@$(PYTHON) scripts/checks/drop_in.py --reference-def $(DROP_IN_SOURCE)/$(TOP).def \
	  --reference-lef $(DROP_IN_REFERENCE)/$(TOP).lef $(DROP_IN_GRADE_FILES)

# The test reads the grade's DEF and abstract that drop-in leaves, and
# compares the grade with copies of itself, so that it does not depend on its
# pins matching release 1.2. The copy with one pin moved by one track must
# fail on that pin alone, and an abstract with an unparsed line or none at all
# must fail.
drop-in-test:
	@mkdir -p $(DROP_IN_TEST_DIR)
	@rm -f $(DROP_IN_TEST_DIR)/missing.lef
	@$(PYTHON) scripts/checks/drop_in.py $(DROP_IN_SELF) $(DROP_IN_GRADE_FILES) > $(DROP_IN_TEST_DIR)/same.txt \
	  || { cat $(DROP_IN_TEST_DIR)/same.txt; echo "drop-in-test: FAIL, the grade differs from itself"; exit 1; }
	@echo "drop-in-test: the grade against itself, $$(tail -1 $(DROP_IN_TEST_DIR)/same.txt)"
	@$(PYTHON) scripts/checks/move_pin.py $(GRADE_BUILD)/eco/$(TOP).def $(DROP_IN_ABSTRACT)/$(TOP).lef \
	  --pin '$(DROP_IN_PIN)' --out $(DROP_IN_TEST_DIR)
	@if $(PYTHON) scripts/checks/drop_in.py $(DROP_IN_SELF) --def $(DROP_IN_TEST_DIR)/$(TOP).def \
	    --lef $(DROP_IN_TEST_DIR)/$(TOP).lef > $(DROP_IN_TEST_DIR)/moved.txt; then \
	  cat $(DROP_IN_TEST_DIR)/moved.txt; echo "drop-in-test: FAIL, the moved pin passed"; exit 1; fi
	@test "$$(grep '^FAIL' $(DROP_IN_TEST_DIR)/moved.txt | cut -d: -f1 | tr '\n' ' ')" = "FAIL def_pins FAIL lef_pins " \
	  -a "$$(grep -c '^     ' $(DROP_IN_TEST_DIR)/moved.txt)" = 2 \
	  -a "$$(grep -cF '     $(DROP_IN_PIN): ' $(DROP_IN_TEST_DIR)/moved.txt)" = 2 \
	  || { cat $(DROP_IN_TEST_DIR)/moved.txt; echo "drop-in-test: FAIL, not exactly $(DROP_IN_PIN) failed"; exit 1; }
	@grep -A1 --no-group-separator '^FAIL' $(DROP_IN_TEST_DIR)/moved.txt | sed 's/^ */drop-in-test: /'
	@sed '/^  OBS/i\    STRAY ;' $(DROP_IN_ABSTRACT)/$(TOP).lef > $(DROP_IN_TEST_DIR)/stray.lef
	@for lef in stray missing; do \
	  if $(PYTHON) scripts/checks/drop_in.py $(DROP_IN_SELF) --def $(GRADE_BUILD)/eco/$(TOP).def \
	      --lef $(DROP_IN_TEST_DIR)/$$lef.lef > $(DROP_IN_TEST_DIR)/$$lef.txt \
	    || ! grep -q '^FAIL lef_pins: cannot run' $(DROP_IN_TEST_DIR)/$$lef.txt; then \
	    cat $(DROP_IN_TEST_DIR)/$$lef.txt; echo "drop-in-test: FAIL, the $$lef abstract did not fail"; exit 1; fi; \
	  echo "drop-in-test: $$lef abstract fails, $$(grep -m1 '^     ' $(DROP_IN_TEST_DIR)/$$lef.txt | sed 's/^ *//')"; \
	done
	@echo "drop-in-test: PASS"

# Spare cells whose pins the routed wiring leaves without a via landing. The
# test runs the check on the 1.1 layout of BUILD, where it must fail and list
# the four spares that the metal-only ECO of release 1.2 found without access.
SPARE_ACCESS_DEF   ?= $(GRADE_BUILD)/eco/$(TOP).def
SPARE_ACCESS_KNOWN := spare_12_7 spare_20_0 spare_34_7 spare_35_7

.PHONY: spare-access spare-access-test

spare-access:
	@$(PYTHON) scripts/checks/spare_access.py $(SPARE_ACCESS_DEF)

spare-access-test: $(ECO_DIR)/$(TOP).odb
	@echo "spare-access-test: $(ECO_DIR)/$(TOP).def must fail on $(SPARE_ACCESS_KNOWN)"
	@$(PYTHON) scripts/checks/spare_access.py $(ECO_DIR)/$(TOP).def > $(ECO_DIR)/spare_access.txt; \
	  test $$? -eq 1 || { cat $(ECO_DIR)/spare_access.txt; echo "spare-access-test: FAIL, the check passed"; exit 1; }
	@grep "^     \|^spare_access:" $(ECO_DIR)/spare_access.txt
	@for cell in $(SPARE_ACCESS_KNOWN); do \
	  grep -q "^     $$cell " $(ECO_DIR)/spare_access.txt \
	    || { echo "spare-access-test: FAIL, $$cell is not listed"; exit 1; }; \
	done
	@echo "spare-access-test: PASS"

# Landing checks: the flow through placement, its checks and the equivalence proof among them
ci:
	@scripts/ci.sh

# Pictures of the placed design
PICTURE_LEFS := $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(SITE_LEF) $(ADDITIONAL_LEFS)

pictures: $(PLACE_DIR)/$(TOP).odb
	@PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(PLACE_DIR)/$(TOP).def PICTURE_DIR=$(PLACE_DIR) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/flow/pictures.tcl \
	  > $(PLACE_DIR)/pictures.log 2>&1 || { tail -20 $(PLACE_DIR)/pictures.log; exit 1; }
	@grep -h "^picture" $(PLACE_DIR)/pictures.log

# Routing congestion of the global route stage
congestion-picture: $(GRT_DIR)/$(TOP).odb
	@PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(GRT_DIR)/$(TOP).def PICTURE_DIR=$(GRT_DIR) \
	  PICTURE_MIN_LAYER=$(MIN_ROUTING_LAYER) PICTURE_MAX_LAYER=$(MAX_ROUTING_LAYER) PICTURE_FASTROUTE=flow/fastroute.tcl \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(THREADS) -exit scripts/flow/congestion_picture.tcl \
	  > $(GRT_DIR)/congestion_picture.log 2>&1 || { tail -20 $(GRT_DIR)/congestion_picture.log; exit 1; }
	@grep -h "^picture" $(GRT_DIR)/congestion_picture.log

# Picture of the final layout, drawn from its GDS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

layout-picture: $(ECO_DIR)/$(TOP).gds
	@$(KLAYOUT_PYTHON) scripts/flow/layout_picture.py $< \
	  --layers $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyp --out $(ECO_DIR)/layout.png

clean:
	rm -rf $(BUILD)

FORCE:
include tools/netlist_sim.mk
include tools/pattern_sim.mk
include scripts/test/atpg.mk
include tools/handoff.mk
