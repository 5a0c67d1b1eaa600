# Pattern set simulation

PATTERN_SCRIPT := tools/pattern_sim.sh

# The inputs are only read, so these targets never bring the layout or the
# pattern set up to date. The summary of the set is the one beside the STIL.
PATTERN_NETLIST   ?= $(HANDOFF_DIR)/$(TOP)_sim.v
PATTERN_STIL      ?= $(PATTERNS_DIR)/$(TOP).stil
PATTERN_SUMMARY   ?= $(dir $(PATTERN_STIL))$(TOP)_patterns_summary.txt
PATTERN_FAULTS    ?= $(PATTERNS_DIR)/$(TOP)_fault_examples.txt
PATTERN_DETECTION ?= $(PATTERNS_DIR)/$(TOP)_fault_detection.txt
PATTERN_PARTS     ?= 4
PATTERN_TIMEOUT   ?= 3600
PATTERN_SIM_DIR   ?= $(BUILD)/pattern_sim

PATTERN_RUN = $(PATTERN_SCRIPT) $(1) --netlist $(PATTERN_NETLIST) --stil $(PATTERN_STIL) \
              --summary $(PATTERN_SUMMARY) --vectors $(PATTERN_SIM_DIR)/vectors --work $(PATTERN_SIM_DIR)/$(1) \
              --parts $(PATTERN_PARTS) --threads $(THREADS) --timeout $(PATTERN_TIMEOUT)

.PHONY: pattern-sim pattern-faults

# Apply the whole set, every unmasked bit compared
pattern-sim:
	@$(call PATTERN_RUN,sim)

# Inject each example fault alone, which must fail at its first detecting
# pattern, or pass when it is proven undetectable
pattern-faults:
	@$(call PATTERN_RUN,faults) --faults $(PATTERN_FAULTS) --detection $(PATTERN_DETECTION)
