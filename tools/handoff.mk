# Hand-off views

# HANDOFF_SOURCE is the folder of the signed-off database. Left at the ECO
# stage, release 1.2's or the metal-only ECO, make brings it up to date first.
# Set to another folder, it is only read. HANDOFF_TAP names the TAP source of its release,
# HANDOFF_SIM_ARGS the netlist simulation settings of its testbenches and
# HANDOFF_LIMITS the locked limits that give its clk period and budgets.
HANDOFF_SOURCE    ?= $(ECO_DIR)
HANDOFF_DIR       ?= $(BUILD)/handoff
HANDOFF_LIMITS    ?= signoff/$(TOP).limits.toml
HANDOFF_LIB_DIR   ?= $(HANDOFF_DIR)/lib
HANDOFF_TOLERANCE ?= 0.020
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_MODES     := func mbist shift capture
HANDOFF_CORNERS   := slow fast
HANDOFF_MODELS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_SCRIPTS := tools/handoff.mk $(wildcard flow/handoff/*.tcl) flow/cut_resistance.tcl \
                   $(addprefix scripts/handoff/,check_gds.py check_lef.py check_sdc.py compare_model.py manifest.py \
                     strip_driving_cell.py)
HANDOFF_DEPENDS := $(if $(filter $(abspath $(ECO_DIR)),$(abspath $(HANDOFF_SOURCE))),$(ECO_DIR)/$(TOP).gds) \
                   $(if $(filter $(abspath $(RELEASE12_BUILD)/eco),$(abspath $(HANDOFF_SOURCE))),$(RELEASE12_BUILD)/eco/$(TOP).gds) \
                   $(if $(filter $(abspath $(METAL_DIR)),$(abspath $(HANDOFF_SOURCE))),$(METAL_DIR)/$(TOP).gds)
HANDOFF_DATABASE = $(abspath $(HANDOFF_SOURCE))/$(TOP).odb

# Kit and platform views of both corners
HANDOFF_PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
HANDOFF_RCX_RULES    ?= $(HANDOFF_PLATFORM_DIR)/rcx_patterns.rules
STDCELL_FAST_LIB     := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
HANDOFF_LIBS_SLOW    := $(STDCELL_SLOW_LIB) $(ADDITIONAL_SLOW_LIBS)
HANDOFF_LIBS_FAST    := $(STDCELL_FAST_LIB) $(ADDITIONAL_FAST_LIBS)
HANDOFF_TECH_LEF     := $(HANDOFF_PLATFORM_DIR)/lef/sg13g2_tech.lef
HANDOFF_LEFS         := $(HANDOFF_TECH_LEF) $(SITE_LEF) $(ADDITIONAL_LEFS)
handoff_libs = $(if $(filter fast,$(1)),$(HANDOFF_LIBS_FAST),$(HANDOFF_LIBS_SLOW))

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).lef $(TOP).v $(TOP)_sim.v \
                   $(TOP)_slow.spef $(TOP)_fast.spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(TOP)_$(mode).sdc) \
                 $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/lib/$(TOP)_$(model).lib)

# Run a hand-off script in laypnr: $(1) the working folder, $(2) the script,
# $(3) the log, $(4) the script's settings
define handoff_run
	@mkdir -p $(dir $(3))
	@cd $(1) && env $(4) $(TIME) laypnr -threads $(THREADS) -exit $(abspath $(2)) > $(abspath $(3)) 2>&1 \
	  || { tail -20 $(3); echo "handoff: $(notdir $(2)) FAIL, see $(3)"; exit 1; }
endef

.PHONY: handoff-views handoff-check handoff-patterns

# A release's hand-off is followed by that of the grade that HANDOFF_GRADE
# names and of the later release that HANDOFF_RELEASE names, each in its own
# folders. They are left out when the command line names another source or
# folder, because they would inherit them.
HANDOFF_GRADE       ?=
HANDOFF_RELEASE     ?=
HANDOFF_COMMAND_SET := $(filter command line,$(origin HANDOFF_SOURCE) $(origin HANDOFF_DIR))

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-patterns
ifneq ($(HANDOFF_GRADE),)
ifeq ($(GRADE),)
ifeq ($(HANDOFF_COMMAND_SET),)
	@echo "handoff: the $(HANDOFF_GRADE) grade"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) grade-handoff GRADE_NAME=$(HANDOFF_GRADE)
else
	@echo "handoff: the $(HANDOFF_GRADE) grade is left out, because HANDOFF_SOURCE or HANDOFF_DIR is set"
endif
endif
endif
ifneq ($(HANDOFF_RELEASE),)
ifeq ($(GRADE)$(RELEASE),)
ifeq ($(HANDOFF_COMMAND_SET),)
	@echo "handoff: release $(HANDOFF_RELEASE).0"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) release$(HANDOFF_RELEASE)-handoff
else
	@echo "handoff: release $(HANDOFF_RELEASE).0 is left out, because HANDOFF_SOURCE or HANDOFF_DIR is set"
endif
endif
endif

# Run the pattern set on the simulation netlist of the hand-off, then with each
# example fault, whatever the first run gives
handoff-patterns: $(HANDOFF_DIR)/$(TOP)_sim.v $(HANDOFF_DIR)/test/$(TOP).stil
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pattern-sim \
	  PATTERN_NETLIST=$(HANDOFF_DIR)/$(TOP)_sim.v PATTERN_STIL=$(HANDOFF_DIR)/test/$(TOP).stil \
	  PATTERN_FAULTS=$(PATTERNS_DIR)/$(TOP)_fault_examples.txt \
	  PATTERN_DETECTION=$(PATTERNS_DIR)/$(TOP)_fault_detection.txt || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pattern-faults \
	  PATTERN_NETLIST=$(HANDOFF_DIR)/$(TOP)_sim.v PATTERN_STIL=$(HANDOFF_DIR)/test/$(TOP).stil \
	  PATTERN_FAULTS=$(PATTERNS_DIR)/$(TOP)_fault_examples.txt \
	  PATTERN_DETECTION=$(PATTERNS_DIR)/$(TOP)_fault_detection.txt || status=1; \
	exit $$status

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_WORK)/inputs.sha: $(HANDOFF_DEPENDS) FORCE
	@test -f $(HANDOFF_SOURCE)/$(TOP).odb -a -f $(HANDOFF_SOURCE)/$(TOP).gds \
	  || { echo "handoff: no $(TOP).odb and $(TOP).gds in $(HANDOFF_SOURCE)"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) scripts/flow/stamp.py $@ $(HANDOFF_SOURCE)/$(TOP).odb $(HANDOFF_SOURCE)/$(TOP).gds \
	  $(SDC_FILES) $(SDC_HELPER_DIR)/sdc.tcl $(HANDOFF_SCRIPTS) $(HANDOFF_LIMITS) \
	  $(HANDOFF_LIBS_SLOW) $(HANDOFF_LIBS_FAST) $(HANDOFF_RCX_RULES) --value threads=$(THREADS) \
	  --value clk=$(CLK_PERIOD_NS),$(CLK_UNCERTAINTY_NS)

# GDS, with the macros' own layout
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha
	@echo "handoff: GDS from $(HANDOFF_SOURCE)"
	@cp $(HANDOFF_SOURCE)/$(TOP).gds $@
	@$(KLAYOUT_PYTHON) scripts/handoff/check_gds.py $@ --top $(TOP) --macros $(SRAM_MASTERS) \
	  > $(HANDOFF_WORK)/check_gds.log 2>&1 || { cat $(HANDOFF_WORK)/check_gds.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/check_gds.log

# Abstract and netlists
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_sim.v &: $(HANDOFF_WORK)/inputs.sha
	@echo "handoff: abstract and netlists"
	$(call handoff_run,.,flow/handoff/views.tcl,$(HANDOFF_WORK)/views.log,\
	  HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)))
	@grep -h "^views:" $(HANDOFF_WORK)/views.log
	@$(PYTHON) scripts/handoff/check_lef.py $(HANDOFF_DIR)/$(TOP).lef --ports $(HANDOFF_WORK)/ports.txt \
	  > $(HANDOFF_WORK)/check_lef.log 2>&1 || { cat $(HANDOFF_WORK)/check_lef.log; rm -f $(HANDOFF_DIR)/$(TOP).lef; exit 1; }
	@cat $(HANDOFF_WORK)/check_lef.log

# Parasitics. The rules have one corner, so the fast file is the same extraction.
$(HANDOFF_DIR)/$(TOP)_slow.spef: $(HANDOFF_WORK)/inputs.sha
	@echo "handoff: parasitics"
	$(call handoff_run,.,flow/handoff/spef.tcl,$(HANDOFF_WORK)/spef.log,\
	  HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_PLATFORM_DIR=$(HANDOFF_PLATFORM_DIR) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_SPEF=$(abspath $@))

$(HANDOFF_DIR)/$(TOP)_fast.spef: $(HANDOFF_DIR)/$(TOP)_slow.spef
	@cp $< $@

# Constraints of each mode, resolved on the final block. They are read from
# the repository at run time, with the clk period and uncertainty of the
# release or grade in the environment. The written file must hold those as
# numbers, as the limits give them, because the chip reads it without them.
$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_DIR)/$(TOP)_slow.spef
	@echo "handoff: constraints of $*"
	@mkdir -p $(dir $@)
	$(call handoff_run,.,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,\
	  HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_slow.spef) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_SLOW)" \
	  HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_FAST)" HANDOFF_SDC=constraints/$(TOP)_$*.sdc HANDOFF_OUT=$(abspath $@).tmp)
	@$(PYTHON) scripts/handoff/check_sdc.py $@.tmp --mode $* --limits $(HANDOFF_LIMITS)
	@mv $@.tmp $@

# Constraints without the port driver, for the timing models and their check
$(HANDOFF_WORK)/nodrive/strip.log: $(HANDOFF_WORK)/inputs.sha
	@mkdir -p $(dir $@)
	@$(PYTHON) scripts/handoff/strip_driving_cell.py $(SDC_FILES) --out $(HANDOFF_WORK)/nodrive > $@.tmp 2>&1 \
	  || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -1 $@

# Timing models, one mode and corner a session
$(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(HANDOFF_WORK)/nodrive/strip.log $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
	@echo "handoff: timing model $*"
	@mkdir -p $(dir $@)
	$(call handoff_run,$(HANDOFF_WORK)/nodrive,flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/model_$*.log,\
	  HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	  HANDOFF_LIBS="$(call handoff_libs,$(lastword $(subst _, ,$*)))" \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef) \
	  HANDOFF_SDC=constraints/$(TOP)_$(firstword $(subst _, ,$*)).sdc HANDOFF_OUT=$(abspath $@))

# Chain and test-port description, and MBIST access
# The MBIST sequence takes its cycle count from the netlist simulation of
# the same netlist, which make signoff leaves in the netlist simulation folder.
HANDOFF_CHAINS     ?= $(PLACE_DIR)/scan_chains.txt
HANDOFF_MBIST_LOG  ?= $(NETSIM_DIR)/mbist/sim.log
HANDOFF_TAP        ?= rtl/$(TOP)_tap.sv
HANDOFF_SIM_ARGS   ?=
HANDOFF_TEST_VIEWS := $(addprefix $(HANDOFF_DIR)/test/,$(TOP)_chains.txt $(TOP)_test_ports.rst $(TOP)_mbist.txt \
                        $(TOP).stil $(TOP)_patterns_summary.txt)

# The pattern set of the final netlist, as the tester program and its summary
$(HANDOFF_DIR)/test/$(TOP).stil $(HANDOFF_DIR)/test/$(TOP)_patterns_summary.txt &: $(PATTERNS_DIR)/$(TOP).stil
	@echo "handoff: pattern set"
	@mkdir -p $(HANDOFF_DIR)/test
	@cp $(PATTERNS_DIR)/$(TOP).stil $(PATTERNS_DIR)/$(TOP)_patterns_summary.txt $(HANDOFF_DIR)/test/

# The description carries the coverage of the pattern set of the same netlist,
# whose shift clocks must be those of the chains
$(HANDOFF_DIR)/test/$(TOP)_chains.txt $(HANDOFF_DIR)/test/$(TOP)_test_ports.rst &: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_CHAINS) \
                                                                                $(PATTERNS_DIR)/$(TOP).stil
	@echo "handoff: chain and test-port description"
	@mkdir -p $(HANDOFF_DIR)/test
	@$(PYTHON) scripts/handoff/chain_description.py --chains $(HANDOFF_CHAINS) \
	  --def $(HANDOFF_SOURCE)/$(TOP).def --netlist $(ATPG_NETLIST) --limits $(HANDOFF_LIMITS) \
	  --coverage $(PATTERNS_DIR)/coverage.rst --patterns $(PATTERNS_DIR)/$(TOP)_patterns_summary.txt \
	  --out $(HANDOFF_DIR)/test \
	  > $(HANDOFF_WORK)/chain_description.log 2>&1 || { cat $(HANDOFF_WORK)/chain_description.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/chain_description.log

$(HANDOFF_DIR)/test/$(TOP)_mbist.txt: $(HANDOFF_WORK)/inputs.sha
	@echo "handoff: MBIST access sequence"
	@mkdir -p $(HANDOFF_DIR)/test
	@test -f $(HANDOFF_MBIST_LOG) || $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mbist-sim \
	  SIM_NETLIST=$(HANDOFF_SOURCE)/$(TOP).v $(HANDOFF_SIM_ARGS)
	@$(PYTHON) scripts/handoff/mbist_sequence.py --mbist-log $(HANDOFF_MBIST_LOG) \
	  --netlist $(HANDOFF_SOURCE)/$(TOP).v --tap $(HANDOFF_TAP) --limits $(HANDOFF_LIMITS) --out $(HANDOFF_DIR)/test \
	  > $(HANDOFF_WORK)/mbist_sequence.log 2>&1 || { cat $(HANDOFF_WORK)/mbist_sequence.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/mbist_sequence.log

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_TEST_VIEWS)
	@$(PYTHON) scripts/handoff/manifest.py $(HANDOFF_DIR) $^ --source $(HANDOFF_SOURCE) \
	  --source-files $(TOP).odb $(TOP).gds --out $@

# Port timing of the flat block in each mode and corner, kept between checks
.SECONDARY: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_WORK)/check/$(model)/flat.tsv)

$(HANDOFF_WORK)/check/%/flat.tsv: $(HANDOFF_WORK)/nodrive/strip.log $(HANDOFF_DIR)/$(TOP).v \
                                  $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_DIR)/$(TOP)_fast.spef
	$(call handoff_run,$(HANDOFF_WORK)/nodrive,flow/handoff/port_slacks.tcl,$(HANDOFF_WORK)/check/$*/flat.log,\
	  HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_LIBS="$(call handoff_libs,$(lastword $(subst _, ,$*)))" \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(TOP).v) HANDOFF_TOP=$(TOP) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef) \
	  HANDOFF_SDC=constraints/$(TOP)_$(firstword $(subst _, ,$*)).sdc HANDOFF_OUT=$(abspath $@))

# Time one model in a wrapper with the same constraints, and compare. The
# model is read from HANDOFF_LIB_DIR each time, so that another copy can be
# checked against the same flat timing. Only the default folder's models are
# brought up to date first.
handoff-model-%: $(HANDOFF_WORK)/check/%/flat.tsv $(HANDOFF_DIR)/$(TOP).lef \
                 $(if $(filter $(HANDOFF_DIR)/lib,$(HANDOFF_LIB_DIR)),$(HANDOFF_DIR)/lib/$(TOP)_%.lib)
	@echo "handoff-check: $*"
	@$(PYTHON) scripts/handoff/compare_model.py wrapper $(HANDOFF_LIB_DIR)/$(TOP)_$*.lib \
	  --top $(TOP)_model --out $(HANDOFF_WORK)/check/$*/model.v
	$(call handoff_run,$(HANDOFF_WORK)/nodrive,flow/handoff/port_slacks.tcl,$(HANDOFF_WORK)/check/$*/model.log,\
	  HANDOFF_CORNER=$(lastword $(subst _, ,$*)) HANDOFF_LIBS=$(abspath $(HANDOFF_LIB_DIR)/$(TOP)_$*.lib) \
	  HANDOFF_LEFS="$(HANDOFF_TECH_LEF) $(abspath $(HANDOFF_DIR)/$(TOP).lef)" \
	  HANDOFF_NETLIST=$(abspath $(HANDOFF_WORK)/check/$*/model.v) HANDOFF_TOP=$(TOP)_model HANDOFF_SPEF= \
	  HANDOFF_SDC=constraints/$(TOP)_$(firstword $(subst _, ,$*)).sdc \
	  HANDOFF_OUT=$(abspath $(HANDOFF_WORK)/check/$*/model.tsv))
	@$(PYTHON) scripts/handoff/compare_model.py compare $(HANDOFF_LIB_DIR)/$(TOP)_$*.lib \
	  --flat $(HANDOFF_WORK)/check/$*/flat.tsv --timed $(HANDOFF_WORK)/check/$*/model.tsv \
	  --label $* --tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF_WORK)/check/$*/compare.log; \
	  status=$$?; cat $(HANDOFF_WORK)/check/$*/compare.log; exit $$status

# Compare every model, whatever the first ones give
handoff-check:
	@passed=0; failed=0; failures=; \
	for model in $(HANDOFF_MODELS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-model-$$model; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$model"; fi; \
	done; \
	test -z "$$failures" || echo "handoff-check: failed:$$failures"; \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
