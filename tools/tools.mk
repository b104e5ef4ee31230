# TOOLS
# Synthesis is gatesyn, layout is laypnr through OpenROAD-flow-scripts, equivalence is eqcheck and simulation is
# Poppy. Every command line of these four stands here.
GATESYN      ?= gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
EQCHECK      ?= eqcheck
POPPY        ?= poppy
TOOL_THREADS ?= 8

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
# eqcheck proves the placed netlist against a reference written from the RTL, in functional mode (scan_en and
# test_mode at 0). The scan outputs are taken off both, since the RTL ties them to 0 until the chains are
# stitched. It refuses paths through links and inputs in its working folder, so it runs in the resolved build
# folder with its inputs in in/. With two clocks the pulse rule is off, which leaves glitches and the crossing
# to the sign-off command. The stitch copies clock gates for each shift phase, so cloned gates are allowed.
EQ_BUDGET_S ?= 1200
EQ_JOB = \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/placed.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: 'wallaby_tlb'" \
  "verilog_design2_top: 'wallaby_tlb'" \
  "liberty_files: [$(shell echo $(SLOW_LIBS) | sed 's/ /, /g')]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [clk_core, clk_fabric]" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "reset: {core_rst_n: 0, fabric_rst_n: 0}" \
  "reset_cycles: 4" \
  "control_rule: off" \
  "clock_gates: as_enables" \
  "cloned_gates: allow" \
  "unset_registers: chosen_after_reset" \
  "ignored_cells: [TAPCELL_ASAP7_75t_R]" \
  "hints: ['in/hints']" \
  "report_json: 'report.json'" \
  "log_file: 'eqcheck.log'" \
  "threads: $(TOOL_THREADS)" \
  "budget_wall_s: $(EQ_BUDGET_S)"

.PHONY: equivalence
equivalence:
	@dir=$$(realpath -m $(LAYOUT_BUILD)/equivalence); rm -rf $$dir; mkdir -p $$dir/in; \
	$(GATESYN) ref --top wallaby_tlb $(addprefix --lib ,$(SLOW_LIBS)) -G VB_DEPTH=$(VB_DEPTH) --remove-port scan_out \
	  --findings $$dir/in/findings.txt -o $$dir/in/reference.v $(SYNTH_RTL) > $$dir/reference.log 2>&1 \
	  || { tail -20 $$dir/reference.log; exit 1; }; \
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' $(LAYOUT_NETLIST) > $$dir/in/placed.v; \
	if grep -q -E "^ *output .*scan_out" $$dir/in/placed.v; then echo "equivalence: scan_out is still a port of the netlist copy"; exit 1; fi; \
	cp -r $(SYNTH_DIR)/hints $$dir/in/hints; \
	printf '%s\n' $(EQ_JOB) > $$dir/job.yaml; \
	cd $$dir && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; echo "equivalence: eqcheck exit $$status ($$dir)"; exit $$status
