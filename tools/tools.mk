# Tool commands

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPT := tools/equivalence.sh
SYNTH_FILES  := tools/tools.mk $(SYNTH_SCRIPT)

# The layout steps run the OpenROAD scripts on this executable
export OPENROAD_EXE := $(shell command -v laypnr)

# Synthesis
$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	@echo "synth: $(TOP) from $(DESIGN), $(THREADS) threads"
	@rm -rf $(SYNTH_DIR)/stages
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_SOURCES=$(SYNTH_DIR)/sources.tcl \
	  STDCELL_SLOW_LIB="$(STDCELL_SLOW_LIB)" SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" \
	  TECH_LEF="$(KIT_TECH_LEF)" CELL_LEFS="$(KIT_CELL_LEF) $(ADDITIONAL_LEFS)" \
	  SYNTH_SDC="$(FUNC_SDC)" SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_THREADS=$(THREADS) \
	  $(TIME) gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; echo "synth: FAIL, see $(SYNTH_DIR)/synth.log"; exit 1; }
	@grep -h "FLOW-040\|^elapsed" $(SYNTH_DIR)/synth.log || true

# Equivalence of a netlist with the RTL
define prove_equal
	STDCELL_SLOW_LIB="$(STDCELL_SLOW_LIB)" SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" TOP=$(TOP) THREADS=$(THREADS) \
	  $(EQUIV_SCRIPT) --netlist $(1) --sources $(SYNTH_DIR)/sources.txt --work $(2) \
	  --clocks "$(CLOCKS)" --stages $(SYNTH_DIR)/stages $(3)
endef
