# Netlist simulations

NETSIM_SCRIPT := tools/netlist_sim.sh
NETSIM_DIR    := $(BUILD)/netsim

# SIM_NETLIST picks another netlist, such as the routed one. Its chain list is
# the scan_chains.txt beside it, else the placed one, unless SIM_CHAINS is set.
# SIM_TESTS names the testbench folder, such as a patched copy's.
SIM_NETLIST ?= $(PLACE_DIR)/$(TOP).v
SIM_CHAINS  ?=
SIM_TESTS   ?= tests/netlist
MBIST_FAULT ?= cb1:5:0
CAPTURE_FAULT ?= lb2:4:1
CAPTURE_FAULT2 ?= drb3:0:0
CAPTURE_SEED ?= 1

# The placed and the ECO netlist are written by their stages
SIM_NETLIST_STAGE := $(if $(filter $(PLACE_DIR)/$(TOP).v,$(SIM_NETLIST)),$(PLACE_DIR)/$(TOP).odb) \
                     $(if $(filter $(ECO_DIR)/$(TOP).v,$(SIM_NETLIST)),$(ECO_DIR)/$(TOP).odb)

NETSIM = $(NETSIM_SCRIPT) $(1) --netlist $(SIM_NETLIST) --tests $(SIM_TESTS) --threads $(THREADS) \
  --work $(NETSIM_DIR)/$(2)

.PHONY: scan-sim mbist-sim xprop-sim capture-sim netlist-sims

scan-sim: $(SIM_NETLIST_STAGE)
	@$(call NETSIM,scan,scan) $(if $(SIM_CHAINS),--chains $(SIM_CHAINS))

# Run March C- clean, then with one stuck bit that must show in the fail map,
# both at the clk period of the release or grade
mbist-sim: $(SIM_NETLIST_STAGE)
	@$(call NETSIM,mbist,mbist) --clk-period $(CLK_PERIOD_NS)
	@$(call NETSIM,mbist,mbist_fault) --clk-period $(CLK_PERIOD_NS) --fault $(MBIST_FAULT)

xprop-sim: $(SIM_NETLIST_STAGE)
	@$(call NETSIM,xprop,xprop) --clk-period $(CLK_PERIOD_NS)

# Observe the capture of every scan flop, generate the capture patterns and
# apply them in three orders, then apply them to two macros with a stuck
# address bit that the unload must show
CAPTURE_PATTERNS = $(NETSIM_DIR)/capture/capture_patterns.txt

capture-sim: $(SIM_NETLIST_STAGE)
	@$(call NETSIM,capture,capture) $(if $(SIM_CHAINS),--chains $(SIM_CHAINS)) --seed $(CAPTURE_SEED)
	@$(call NETSIM,capture,capture_fault) $(if $(SIM_CHAINS),--chains $(SIM_CHAINS)) --fault $(CAPTURE_FAULT) \
	  --patterns $(CAPTURE_PATTERNS)
	@$(call NETSIM,capture,capture_fault2) $(if $(SIM_CHAINS),--chains $(SIM_CHAINS)) --fault $(CAPTURE_FAULT2) \
	  --patterns $(CAPTURE_PATTERNS)

# Run all four, whatever the first ones give
netlist-sims: $(SIM_NETLIST_STAGE)
	@passed=0; failed=0; failures=; \
	for sim in scan-sim mbist-sim xprop-sim capture-sim; do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$sim; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$sim"; fi; \
	done; \
	test -z "$$failures" || echo "netlist-sims: failed:$$failures"; \
	echo "netlist-sims: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
