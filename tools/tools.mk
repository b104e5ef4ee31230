# TOOLS
# Synthesis is gatesyn, layout is laypnr through OpenROAD-flow-scripts, equivalence is eqcheck and simulation is
# Poppy. Every command line of these four stands here.
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
POPPY        ?= poppy
TOOL_THREADS ?= 8

# Four-state simulation of the RTL testbench (make bench-four-state)
SIM_FOUR_STATE ?= $(POPPY) sim --threads 2 --build-threads 2

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@missing=0; for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  if ! command -v $$tool > /dev/null 2>&1; then echo "tools-check: $$tool is not installed or not on PATH"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "tools-check: the flow needs gatesyn, laypnr, eqcheck and poppy (tools/README.rst)"; exit 1; fi
	@$(GATESYN) --version | head -1
	@$(LAYPNR) -version | head -1
	@$(EQCHECK) --version | head -1
	@$(POPPY) --version | head -1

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

# EQUIVALENCE
# Two proofs in functional mode (scan_en and test_mode at 0): the RTL against the synthesized netlist, unit by
# unit, then the synthesized netlist against the placed one. eqcheck refuses
# paths through links and inputs in its working folder, so each proof runs in the resolved build folder with its
# inputs in in/. With two clocks the pulse rule is off, which leaves glitches and the crossing to the sign-off
# command.
EQ_BUDGET_S ?= 300
EQ_THREADS  ?= $(TOOL_THREADS)
EQ_DIR       = $(LAYOUT_BUILD)/equivalence
EQ_LIBS      = [$(shell echo $(SLOW_LIBS) | sed 's/ /, /g')]

# Takes scan_out off the port list of the top and leaves it as a wire
EQ_DROP_SCAN_OUT = perl -0pe 's/((?:\A|\n)module wallaby_tlb\b[^;]*?)\bscan_out,\s*/$$1/s; \
  s/((?:\A|\n)module wallaby_tlb\b.*?\n\s*)output (\[15:0\] )?scan_out;/$$1wire $$2scan_out;/s'

EQ_COMMON = \
  "verilog_design1_top: 'wallaby_tlb'" \
  "verilog_design2_top: 'wallaby_tlb'" \
  "liberty_files: $(EQ_LIBS)" \
  "clock: [clk_core, clk_fabric]" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "control_rule: off" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(EQ_BUDGET_S)"

# Registers are free after the reset, since the netlist gates clocks where the RTL has enables, which the clock
# gates of the library stand for. Each kept module is proved alone after 2 clocks of its own reset. The top
# holds the reset for 8 clocks: the synchronizers take 2, core_active 1 more and only then do the unit clocks
# run, so every unit sees its reset for several of its clocks.
EQ_UNIT_JOB = \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "liberty_files: $(EQ_LIBS)" \
  "clock: [clk]" \
  "mode: replace" \
  "reset: {reset: 1}" \
  "reset_cycles: 2" \
  "clock_gates: as_enables" \
  "coarse_cells: true" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(EQ_BUDGET_S)"

EQ_TOP_JOB = \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "mode: replace" \
  "reset: {core_rst_n: 0, fabric_rst_n: 0}" \
  "reset_cycles: 8" \
  "coarse_cells: true" \
  $(EQ_COMMON)

# Register by register from the first clock: placement adds no register that the synthesized netlist lacks once
# the proof copy is prepared (eq_placed_netlist.py), and the copies of clock gates pair as clones
EQ_PLACED_JOB = \
  "input_paths:" \
  "  - ['in/synth.v']" \
  "  - ['in/placed.v']" \
  "registers: paired" \
  "cloned_gates: allow" \
  "ignored_cells: [TAPCELL_ASAP7_75t_R]" \
  $(EQ_COMMON)

# eqcheck's verdict line and exit code stand in the make output
define eq_run
cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
grep -E "Verdict|diagnosis" run.log | tail -6; echo "equivalence: eqcheck exit $$status ($(1))"; exit $$status
endef

.PHONY: equivalence equivalence-synth equivalence-placed
equivalence: equivalence-synth equivalence-placed

# The kept modules of the netlist have the ports of the text, so each is proved against its RTL module with the
# parameters of its place (eq_units.py pairs them through the black boxes of the top reference), and the top with
# every unit as a black box. scan_out stays a port of the top, tied to 0 on both sides.
equivalence-synth: $(SYNTH_DIR)/synth.v tools/eq_units.py
	@dir=$$(realpath -m $(EQ_DIR)/synth); rm -rf $$dir; mkdir -p $$dir/top/in; \
	boxes=$$(python3 tools/eq_units.py boxes $(SYNTH_DIR)/synth.v wallaby_tlb) || exit 1; \
	$(GATESYN) ref --top wallaby_tlb $(addprefix --lib ,$(SLOW_LIBS)) -G VB_DEPTH=$(VB_DEPTH) --boxes-by-parameters \
	  $$(printf -- '--blackbox %s ' $$boxes) --findings $$dir/top/in/findings.txt -o $$dir/top/in/reference.v \
	  $(SYNTH_RTL) > $$dir/top/reference.log 2>&1 || { tail -20 $$dir/top/reference.log; exit 1; }; \
	python3 tools/eq_units.py split $(SYNTH_DIR)/synth.v wallaby_tlb $$dir/top/in/reference.v $$dir || exit 1; \
	failed=0; \
	while read -r unit module netlist_module parameters <&3; do \
	  $(GATESYN) ref --top $$module $$parameters $(addprefix --lib ,$(SLOW_LIBS)) \
	    --findings $$dir/$$unit/in/findings.txt -o $$dir/$$unit/in/reference.v $(SYNTH_RTL) \
	    > $$dir/$$unit/reference.log 2>&1 || { tail -20 $$dir/$$unit/reference.log; failed=1; continue; }; \
	  { printf '%s\n' $(EQ_UNIT_JOB); echo "verilog_design1_top: '$$module'"; \
	    echo "verilog_design2_top: '$$netlist_module'"; } > $$dir/$$unit/job.yaml; \
	  (cd $$dir/$$unit && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
	  [ $$status = 0 ] || { grep -E "Verdict|diagnosis" $$dir/$$unit/run.log | tail -6; failed=1; }; \
	  echo "equivalence: eqcheck exit $$status ($$unit against $$module$${parameters:+ $$parameters})"; \
	done 3< $$dir/units.txt; \
	printf '%s\n' $(EQ_TOP_JOB) > $$dir/top/job.yaml; \
	(cd $$dir/top && $(EQCHECK) --config job.yaml > run.log 2>&1); status=$$?; \
	[ $$status = 0 ] || { grep -E "Verdict|diagnosis" $$dir/top/run.log | tail -6; failed=1; }; \
	echo "equivalence: eqcheck exit $$status (top, units as black boxes)"; \
	[ $$(wc -l < $$dir/units.txt) -gt 0 ] || { echo "equivalence: the netlist keeps no unit module"; failed=1; }; \
	if [ $$failed = 0 ]; then echo "equivalence: all proofs passed ($$dir)"; else exit 1; fi

# The placed netlist carries the stitched chains, so scan_out goes from both sides. The proof copy is prepared
# by eq_placed_netlist.py: clock gate copies back on the clock of their original, lockup latches out.
equivalence-placed: $(SYNTH_DIR)/synth.v tools/eq_placed_netlist.py
	@dir=$$(realpath -m $(EQ_DIR)/placed); rm -rf $$dir; mkdir -p $$dir/in; \
	python3 tools/eq_placed_netlist.py $(SYNTH_DIR)/synth.v $(LAYOUT_NETLIST) $$dir/placed.v || exit 1; \
	$(EQ_DROP_SCAN_OUT) $(SYNTH_DIR)/synth.v > $$dir/in/synth.v; \
	$(EQ_DROP_SCAN_OUT) $$dir/placed.v > $$dir/in/placed.v; \
	if grep -q -E "^ *output .*\bscan_out\b" $$dir/in/synth.v $$dir/in/placed.v; then echo "equivalence: scan_out is still a port of a netlist copy"; exit 1; fi; \
	printf '%s\n' $(EQ_PLACED_JOB) > $$dir/job.yaml; \
	$(call eq_run,$$dir)
