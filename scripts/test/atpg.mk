# Stuck-at ATPG of the scan test

TOP       ?= porlock
BUILD     ?= build/$(TOP)
THREADS   ?= 4
PYTHON    ?= python3
PDK_ROOT  ?= /opt/pdk
PLACE_DIR ?= $(BUILD)/place
ECO_DIR   ?= $(BUILD)/eco

ATPG_NETLIST ?= $(ECO_DIR)/$(TOP).v
ATPG_CHAINS  ?= $(PLACE_DIR)/scan_chains.txt
ATPG_DIR     ?= $(BUILD)/atpg
ATPG_MACROS  ?= blackbox
ATPG_HOLDS   ?= test_mode=1 scan_en=0 rst_n=1 presetn=1 trst_n=1
ATPG_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_SRAMS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ATPG_SECONDS ?= 1800
ATPG_MEMORY  ?= 20

# quaigh 0.0.6 does not build here, because a SAT solver it needs fetches its
# sources while building. 0.0.5 bundles its solver.
QUAIGH_VERSION := 0.0.5
ATPG_TOOLS     ?= $(HOME)/.cache/porlock/quaigh-$(QUAIGH_VERSION)
QUAIGH         := $(ATPG_TOOLS)/bin/quaigh

$(QUAIGH):
	@echo "atpg: installing quaigh $(QUAIGH_VERSION) in $(ATPG_TOOLS)"
	@cargo install --locked --quiet -j $(THREADS) --root $(ATPG_TOOLS) quaigh --version $(QUAIGH_VERSION)

# Production pattern set, written as STIL, with its masks, grade and summary
PATTERNS_DIR    ?= $(BUILD)/patterns
PATTERNS_SEED   ?= 1
PATTERNS_RANDOM ?= 4096
PATTERNS_PART   ?= 20000
ATPG_CELLS      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
PATTERN_SCRIPTS := scripts/test/scan_patterns.py scripts/test/scan_model.py scripts/test/stil_writer.py \
                   scripts/test/chain_test.py scripts/test/macro_patterns.py scripts/sim/capture_plan.py \
                   scripts/checks/scan_chains.py scripts/test/fault_sim.cpp scripts/test/atpg.mk scripts/test/atpg.sh

# The macro patterns come from the capture plan of the netlist simulations, with
# the same seed. PATTERNS_FROM names the grade_patterns.txt of an earlier run of
# the same netlist, whose scan patterns are then graded and written again
# instead of a new set.
CAPTURE_SEED    ?= 1
PATTERNS_FROM   ?=

# PATTERNS_CHANGED lists cells of a change, such as the spare cells that an
# ECO used, whose faults join the example faults of the injection runs
PATTERNS_CHANGED ?=
PATTERNS_PLAN   := $(PATTERNS_DIR)/work/capture_plan.txt

.PHONY: atpg patterns FORCE

# Run again when the netlist, the chains, the scripts or the settings change
$(ATPG_DIR)/inputs.sha: FORCE
	@mkdir -p $(ATPG_DIR)
	@$(PYTHON) scripts/flow/stamp.py $@ $(ATPG_NETLIST) $(ATPG_CHAINS) scripts/test/atpg.mk scripts/test/atpg.sh \
	  scripts/test/atpg_view.py scripts/test/atpg_report.py scripts/test/scan_model.py $(ATPG_CELLS) \
	  --value macros=$(ATPG_MACROS) --value "holds=$(ATPG_HOLDS)" --value seconds=$(ATPG_SECONDS) \
	  --value memory=$(ATPG_MEMORY)

$(ATPG_DIR)/coverage.rst: $(ATPG_DIR)/inputs.sha | $(QUAIGH)
	@rm -f $@
	@$(PYTHON) scripts/test/atpg_view.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
	  --liberty $(ATPG_LIBERTY) --cell-verilog $(ATPG_CELLS) --sram-verilog $(ATPG_SRAMS) --macros $(ATPG_MACROS) \
	  $(addprefix --hold ,$(ATPG_HOLDS)) --work $(ATPG_DIR)/view
	@scripts/test/atpg.sh --view $(ATPG_DIR)/view/view.bench --work $(ATPG_DIR)/run --quaigh $(QUAIGH) \
	  --time-limit $(ATPG_SECONDS) --memory-limit $(ATPG_MEMORY)
	@$(PYTHON) scripts/test/atpg_report.py --summary $(ATPG_DIR)/view/view_summary.txt \
	  --run $(ATPG_DIR)/run/run.txt --log $(ATPG_DIR)/run/atpg.log --out $@

atpg: $(ATPG_DIR)/coverage.rst
	@grep -h -A2 "^   \* - Detected" $< | tr -s ' ' | paste -sd ' '

$(PATTERNS_DIR)/inputs.sha: FORCE
	@mkdir -p $(PATTERNS_DIR)
	@$(PYTHON) scripts/flow/stamp.py $@ $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_CELLS) $(wildcard $(ATPG_SRAMS)/*.v) \
	  $(PATTERN_SCRIPTS) $(PATTERNS_FROM) $(PATTERNS_CHANGED) --value seed=$(PATTERNS_SEED) --value random=$(PATTERNS_RANDOM) \
	  --value part=$(PATTERNS_PART) --value seconds=$(ATPG_SECONDS) --value memory=$(ATPG_MEMORY) \
	  --value capture_seed=$(CAPTURE_SEED) --value from=$(PATTERNS_FROM)

# The fault simulator is compiled for any x86-64, so that runs repeat on every machine
$(PATTERNS_DIR)/fault_sim: scripts/test/fault_sim.cpp
	@mkdir -p $(PATTERNS_DIR)
	@g++ -O2 -std=c++17 -pthread -o $@ $<

$(PATTERNS_DIR)/$(TOP).stil: $(PATTERNS_DIR)/inputs.sha $(PATTERNS_DIR)/fault_sim | $(QUAIGH)
	@rm -f $@
	@echo "patterns: $(ATPG_NETLIST), chains of $(ATPG_CHAINS), $(THREADS) threads"
	@mkdir -p $(PATTERNS_DIR)/work
	@$(PYTHON) scripts/sim/capture_plan.py $(ATPG_NETLIST) $(ATPG_CHAINS) $(ATPG_LIBERTY) $(PATTERNS_PLAN) \
	  --seed $(CAPTURE_SEED) > $(PATTERNS_DIR)/work/capture_plan.log 2>&1 \
	  || { cat $(PATTERNS_DIR)/work/capture_plan.log; echo "patterns: FAIL, no capture plan"; exit 1; }
	@tail -1 $(PATTERNS_DIR)/work/capture_plan.log
	@$(TIME) $(PYTHON) scripts/test/scan_patterns.py --netlist $(ATPG_NETLIST) --chains $(ATPG_CHAINS) \
	  --cell-verilog $(ATPG_CELLS) --sram-verilog $(ATPG_SRAMS) --simulator $(PATTERNS_DIR)/fault_sim \
	  --work $(PATTERNS_DIR)/work --out $(PATTERNS_DIR) --threads $(THREADS) --seed $(PATTERNS_SEED) \
	  --random $(PATTERNS_RANDOM) --part-nodes $(PATTERNS_PART) --atpg-seconds $(ATPG_SECONDS) \
	  --capture-plan $(PATTERNS_PLAN) $(if $(PATTERNS_FROM),--scan-patterns $(PATTERNS_FROM)) \
	  $(if $(PATTERNS_CHANGED),--changed-cells $(PATTERNS_CHANGED)) \
	  --atpg "scripts/test/atpg.sh --quaigh $(QUAIGH) --memory-limit $(ATPG_MEMORY)"

patterns: $(PATTERNS_DIR)/$(TOP).stil
	@grep -h "^patterns \|^test_time_ns\|coverage_percent" $(PATTERNS_DIR)/$(TOP)_patterns_summary.txt | paste -sd ' '

FORCE:
