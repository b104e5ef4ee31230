# TOOLS
# Synthesis is gatesyn, layout is laypnr through OpenROAD-flow-scripts, equivalence is eqcheck and simulation is
# Poppy. Every command line of these four stands here.
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
TOOL_THREADS ?= 8

# Layout tool for OpenROAD-flow-scripts and for the flow's own Tcl
LAYOUT_TOOL  = OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS)
LAYOUT_RUN   = $(LAYPNR) -threads $(TOOL_THREADS) -exit -no_init

# SYNTHESIS
VB_DEPTH     ?= 16
SYNTH_DIR    := build/flow/synth
SYNTH_RTL    ?= $(RTL_FILES)

$(SYNTH_DIR)/synth.v: tools/synth.tcl $(SYNTH_RTL) constraints/func.sdc constraints/interfaces.sdc
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) VB_DEPTH=$(VB_DEPTH) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc \
	  RTL_FILES="$(SYNTH_RTL)" $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|SEQ-011" $(SYNTH_DIR)/synth.log
	scripts/cell_counts.tcl $@ | tee $(SYNTH_DIR)/cells.rpt

.PHONY: synth
synth: $(SYNTH_DIR)/synth.v
