# Tools of the flow

THREADS ?= 6

# Synthesis
GATESYN ?= gatesyn
SYNTHESIZE = DESIGN_NAME=$(DESIGN) SYNTH_OUT=$(abspath $(SYNTH_DIR)) THREADS=$(THREADS) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" STDCELL_SLOW_LIB=$(STDCELL_SLOW_LIB) IO_SLOW_LIB=$(IO_SLOW_LIB) \
  SRAM_SLOW_LIBS="$(SRAM_SLOW_LIBS)" TECH_LEF=$(TECH_LEF) STDCELL_LEF=$(STDCELL_LEF) IO_LEF=$(IO_LEF) \
  SRAM_LEFS="$(SRAM_LEFS)" RTL_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FLOW_SDC)) \
  $(GATESYN) tools/synth.tcl

# Place and route
LAYPNR ?= /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

# Pictures (the router draws none)
OPENROAD_VIEWER ?= openroad

# Equivalence
# Arguments: netlist, work folder, and the synthesis folder whose RTL copy and stage hints
# serve as reference (default SYNTH_DIR)
EQCHECK ?= eqcheck
EQUIVALENCE_BUDGET ?= 1800
EQUIVALENCE = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) DESIGN=$(DESIGN) THREADS=$(THREADS) BUDGET=$(EQUIVALENCE_BUDGET) \
  LIBERTY="$(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
  tools/equivalence.sh $(1) $(2) $(or $(3),$(SYNTH_DIR))/stages $(or $(3),$(SYNTH_DIR))/rtl/*.sv

# Netlist against netlist equivalence, with scan held off in both
# Arguments: golden netlist, candidate netlist, work folder
EQUIVALENCE_NETLISTS = EQCHECK=$(EQCHECK) DESIGN=$(DESIGN) THREADS=$(THREADS) BUDGET=$(EQUIVALENCE_BUDGET) \
  LIBERTY="$(STDCELL_SLOW_LIB) $(IO_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
  tools/equivalence_netlists.sh $(1) $(2) $(3)

# Check that the machine has every tool the build calls
REQUIRED_TOOLS = $(GATESYN) $(LAYPNR) $(EQCHECK) $(SIMULATOR) $(OPENROAD_VIEWER) signoff verilator klayout python3
tools_present:
	@for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(REQUIRED_TOOLS)"
