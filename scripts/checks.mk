# OWN SIGN-OFF CHECKS
# Targets that the sign-off command does not measure. OWN_STAGE=placed runs them on the placed design and
# OWN_STAGE=final on the routed one; each prints its figures and PASS or FAIL, and fails when it cannot run.
include tools/checks.mk

OWN_STAGE          ?= placed
OWN_DIR             = build/checks/$(OWN_STAGE)
OWN_DEF_placed      = $(PLACED_DEF)
OWN_DEF_final       = $(LAYOUT_BUILD)/wallaby_tlb.final.def
OWN_DEF            ?= $(OWN_DEF_$(OWN_STAGE))
OWN_NETLIST_placed  = $(OWN_DIR)/wallaby_tlb.v
OWN_NETLIST_final   = $(LAYOUT_BUILD)/wallaby_tlb.final.v
OWN_NETLIST        ?= $(OWN_NETLIST_$(OWN_STAGE))
OWN_SPEF_final      = $(OWN_DIR)/wallaby_tlb.spef
OWN_SPEF           ?= $(OWN_SPEF_$(OWN_STAGE))
OWN_CHAINS         ?= $(CHAIN_FILE)
OWN_REPAIR_LOGS    ?= $(wildcard $(LAYOUT_WORK)/logs/asap7/wallaby_tlb/base/[45]_*.log)

# Liberty by corner: slow and fast for skew, typical for power as in sign-off
KIT_LIBS    = $(KIT_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram_32x46.lib

OWN_ENV = LAYOUT_LEFS="$(LAYOUT_LEFS)" PLATFORM_DIR=$(KIT_DIR) CHECK_DEF=$(OWN_DEF) CHECK_SPEF=$(OWN_SPEF)

# Prints a check's figures and verdict from its log; a run without a PASS line has failed
verdict = grep -E "^(FIGURE|MISS|PASS|FAIL)" $(1); test $(2) -eq 0 && grep -q "^PASS" $(1) && ! grep -q "^FAIL" $(1)

# VIEWS OF THE STAGE
# The flow's products are read and never remade here: a stamp takes each one's time, so a check never starts the flow
OWN_CELLS = build/checks/cells.v

follow = mkdir -p $(@D); test -s $(1) || { echo "FAIL: cannot run: no $(1)"; exit 1; }; test -f $@ && test ! $(1) -nt $@ || touch $@

.PHONY: FORCE
$(OWN_DIR)/def.stamp: FORCE
	@$(call follow,$(OWN_DEF))

$(OWN_DIR)/chains.stamp: FORCE
	@$(call follow,$(OWN_CHAINS))

$(OWN_DIR)/netlist.stamp: FORCE
	@$(call follow,$(OWN_NETLIST))

OWN_DEF_DEP     = $(OWN_DIR)/def.stamp
OWN_NETLIST_DEP = $(if $(filter $(OWN_DIR)/wallaby_tlb.v,$(OWN_NETLIST)),$(OWN_NETLIST),$(OWN_DIR)/netlist.stamp)

$(OWN_CELLS): scripts/checks/cell_models.py
	mkdir -p $(@D)
	python3 $< $@ $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(OWN_DIR)/wallaby_tlb.v: $(OWN_DEF_DEP) scripts/checks/write_netlist.tcl
	$(OWN_ENV) CHECK_NETLIST=$@ $(OWN_LAYOUT_RUN) scripts/checks/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || (tail -5 $(@D)/netlist.log; exit 1)

$(OWN_DIR)/wallaby_tlb.spef: $(OWN_DEF_DEP) scripts/checks/extract.tcl
	$(OWN_ENV) CHECK_SPEF=$@ CHECK_LIBS="$(call corner_libs,TT)" $(OWN_LAYOUT_RUN) scripts/checks/extract.tcl \
	  > $(@D)/extract.log 2>&1 || (tail -5 $(@D)/extract.log; exit 1)

OWN_VIEWS = $(OWN_DEF_DEP) $(OWN_SPEF)

# 1. CLOCK SKEW
.PHONY: check-skew
check-skew: $(OWN_VIEWS) scripts/checks/clock_skew.tcl
	@mkdir -p $(OWN_DIR)
	@status=0; for corner in SS FF; do \
	  libs="$(call corner_libs,SS)"; test $$corner = FF && libs="$(call corner_libs,FF)"; \
	  $(OWN_ENV) CHECK_LIBS="$$libs" CHECK_CORNER=$$corner $(OWN_LAYOUT_RUN) scripts/checks/clock_skew.tcl \
	    > $(OWN_DIR)/skew_$$corner.log 2>&1; \
	  s=$$?; $(call verdict,$(OWN_DIR)/skew_$$corner.log,$$s) || status=1; \
	done; exit $$status

# 2 TO 4. UTILIZATION, SLVT AND HOLD BUFFERS
.PHONY: check-utilization check-slvt check-hold-buffers
check-utilization: $(OWN_DEF_DEP) scripts/checks/utilization.py scripts/checks/layout_cells.py
	@mkdir -p $(OWN_DIR)
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/utilization.py $(OWN_DEF) > $(OWN_DIR)/utilization.log 2>&1; \
	  s=$$?; $(call verdict,$(OWN_DIR)/utilization.log,$$s)

check-slvt: $(OWN_DEF_DEP) scripts/checks/slvt_share.py scripts/checks/layout_cells.py
	@mkdir -p $(OWN_DIR)
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/slvt_share.py $(OWN_DEF) > $(OWN_DIR)/slvt.log 2>&1; \
	  s=$$?; $(call verdict,$(OWN_DIR)/slvt.log,$$s)

check-hold-buffers: $(OWN_DEF_DEP) scripts/checks/hold_buffers.py scripts/checks/layout_cells.py
	@mkdir -p $(OWN_DIR)
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/hold_buffers.py $(OWN_DEF) --repair-log $(OWN_REPAIR_LOGS) \
	  > $(OWN_DIR)/hold_buffers.log 2>&1; s=$$?; $(call verdict,$(OWN_DIR)/hold_buffers.log,$$s)

# NETLIST TESTBENCH
# One build of the testbench on the stage's netlist serves the workload's activity and the BIST run
OWN_BENCH = $(OWN_DIR)/bench/bench

$(OWN_BENCH): $(OWN_CELLS) $(OWN_NETLIST_DEP) $(BENCH_FILES) tb/wallaby_tlb_tb_cases.svh scripts/checks/power_dump.sv
	mkdir -p $(@D)
	$(OWN_SIM_COMPILE) $(OWN_SIM_TRACE) -Itb --Mdir $(@D)/obj -o ../bench $(OWN_CELLS) $(OWN_NETLIST) \
	  $(BENCH_FILES) scripts/checks/power_dump.sv > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

$(OWN_DIR)/workload.vcd: $(OWN_BENCH)
	scripts/checks/bench_run.sh $(OWN_BENCH) $(OWN_DIR)/workload.log workload $(OWN_SIM_RANDOM) \
	  +dump_file=$@ +dump_from_ns=0 > $(OWN_DIR)/workload.verdict || true
	test -s $@

OWN_ACTIVITY = CHECK_VCD=$(OWN_DIR)/workload.vcd CHECK_RUN_LOG=$(OWN_DIR)/workload.log VCD_SCOPE=wallaby_tlb_tb/dut

# 5. IDLE POWER
# Power of every window of the workload run, the worst window the highest, and idle against the worst
power_table = sed -n '/^Power by window/,/^$$/p' $(1)

.PHONY: check-idle-power
check-idle-power: $(OWN_VIEWS) $(OWN_DIR)/workload.vcd scripts/checks/idle_power.tcl scripts/checks/workload.tcl
	@$(OWN_ENV) $(OWN_ACTIVITY) CHECK_LIBS="$(call corner_libs,TT)" POWER_DIR=$(OWN_DIR)/power \
	  $(OWN_LAYOUT_RUN) scripts/checks/idle_power.tcl > $(OWN_DIR)/idle_power.log 2>&1; \
	  s=$$?; $(call power_table,$(OWN_DIR)/idle_power.log); $(call verdict,$(OWN_DIR)/idle_power.log,$$s)

# IDLE ROOT GATES
# The six root gates and their phase copies pass no edge in the workload run's idle window
.PHONY: check-idle-gates
check-idle-gates: $(OWN_NETLIST_DEP) $(OWN_DIR)/workload.vcd scripts/checks/idle_gates.py
	@python3 scripts/checks/idle_gates.py $(OWN_NETLIST) $(OWN_DIR)/workload.vcd $(OWN_DIR)/workload.log wallaby_tlb_tb/dut \
	  > $(OWN_DIR)/idle_gates.log 2>&1; s=$$?; $(call verdict,$(OWN_DIR)/idle_gates.log,$$s)

# 6. IR MAPS
# Functional at 1.25 times the worst window and shift at 50% flop toggle, both fed at the sign-off configuration's
# power sources; the maps stay in ir_func/ and ir_shift/
SIGNOFF_CONFIG = signoff/wallaby_tlb.toml
IR_SOURCES     = $(OWN_DIR)/power_sources.txt
IR_WINDOW     ?= worst
IR_MACROS     ?= plan

$(IR_SOURCES): $(SIGNOFF_CONFIG) scripts/checks/power_sources.py
	@mkdir -p $(@D)
	python3 scripts/checks/power_sources.py $(SIGNOFF_CONFIG) $@

IR_ENV = CHECK_LIBS="$(call corner_libs,TT)" IR_SOURCES=$(IR_SOURCES) IR_WINDOW=$(IR_WINDOW) IR_MACROS=$(IR_MACROS)

.PHONY: check-ir
check-ir: $(OWN_VIEWS) $(OWN_DIR)/workload.vcd $(IR_SOURCES) scripts/checks/ir_maps.tcl scripts/checks/workload.tcl
	@status=0; for case in func shift; do \
	  $(OWN_ENV) $(OWN_ACTIVITY) $(IR_ENV) IR_CASE=$$case IR_DIR=$(OWN_DIR)/ir_$$case \
	    $(OWN_LAYOUT_RUN) scripts/checks/ir_maps.tcl > $(OWN_DIR)/ir_$$case.log 2>&1; \
	  s=$$?; grep -E "^(activity of|power:|VDD:|VSS:)" $(OWN_DIR)/ir_$$case.log; \
	  $(call verdict,$(OWN_DIR)/ir_$$case.log,$$s) || status=1; \
	done; exit $$status

# Pictures of both maps for the documents, from the last check-ir run of the stage
.PHONY: ir-pictures
ir-pictures: scripts/checks/ir_picture.py
	@for case in func shift; do test -s $(OWN_DIR)/ir_$$case/drop_map.csv || { echo "FAIL: no $(OWN_DIR)/ir_$$case/drop_map.csv, run check-ir"; exit 1; }; done
	python3 scripts/checks/ir_picture.py $(OWN_DIR)/ir_func/drop_map.csv doc/ir_func.png \
	  --title "Static IR drop, functional case: 1.25 times the power of the worst window"
	python3 scripts/checks/ir_picture.py $(OWN_DIR)/ir_shift/drop_map.csv doc/ir_shift.png \
	  --title "Static IR drop, shift case: half the flops toggling at 200 MHz, every clock gate open"

# The functional case over the whole run, with the macros counted as the sign-off configuration counts them, is
# judged at 1.0 times against sign-off's own limit, 2.4%
.PHONY: check-ir-whole-run
check-ir-whole-run: $(OWN_VIEWS) $(OWN_DIR)/workload.vcd $(IR_SOURCES) scripts/checks/ir_maps.tcl scripts/checks/workload.tcl
	@$(OWN_ENV) $(OWN_ACTIVITY) $(IR_ENV) IR_WINDOW=whole IR_MACROS=added IR_SCALE=1.0 IR_LIMIT_PCT=2.4 IR_CASE=func \
	  IR_DIR=$(OWN_DIR)/ir_whole_run \
	  $(OWN_LAYOUT_RUN) scripts/checks/ir_maps.tcl > $(OWN_DIR)/ir_whole_run.log 2>&1; \
	  s=$$?; grep -E "^(activity of|power:|VDD:|VSS:)" $(OWN_DIR)/ir_whole_run.log; $(call verdict,$(OWN_DIR)/ir_whole_run.log,$$s)

# 7. CHAINS
.PHONY: check-chains
check-chains: $(OWN_DEF_DEP) $(OWN_DIR)/chains.stamp scripts/checks/chains.tcl
	@mkdir -p $(OWN_DIR)
	@$(OWN_ENV) CHECK_CHAINS=$(OWN_CHAINS) $(OWN_LAYOUT_RUN) scripts/checks/chains.tcl > $(OWN_DIR)/chains.log 2>&1; \
	  s=$$?; $(call verdict,$(OWN_DIR)/chains.log,$$s)

# 8. SCAN SHIFT SIMULATION
OWN_SCAN = $(OWN_DIR)/scan/scan_sim

$(OWN_SCAN): $(OWN_CELLS) $(OWN_NETLIST_DEP) $(OWN_DIR)/chains.stamp $(MACRO_MODELS) scripts/checks/scan_tb.sv scripts/checks/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/checks/scan_chains.py $(OWN_CHAINS) $(@D)/scan_chains.svh
	$(OWN_SIM_COMPILE) --top-module scan_tb -I$(@D) --Mdir $(@D)/obj -o ../scan_sim $(OWN_CELLS) $(MACRO_MODELS) \
	  $(OWN_NETLIST) scripts/checks/scan_tb.sv > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

.PHONY: check-scan-sim
check-scan-sim: $(OWN_SCAN)
	@$(OWN_SCAN) $(OWN_SIM_RANDOM) > $(OWN_DIR)/scan_sim.log 2>&1; s=$$?; $(call verdict,$(OWN_DIR)/scan_sim.log,$$s)

# 9. BIST AND RESET SIMULATIONS
.PHONY: check-bist-sim check-reset-sim
check-bist-sim: $(OWN_BENCH)
	@scripts/checks/bench_run.sh $(OWN_BENCH) $(OWN_DIR)/bist_run.log bist $(OWN_SIM_RANDOM) \
	  > $(OWN_DIR)/bist_sim.log 2>&1; s=$$?; $(call verdict,$(OWN_DIR)/bist_sim.log,$$s)

check-reset-sim: $(OWN_CELLS) $(OWN_NETLIST_DEP) $(MACRO_MODELS) scripts/checks/reset_tb.sv
	@mkdir -p $(OWN_DIR)
	@$(OWN_SIM_FOUR) --top reset_tb $(OWN_CELLS) $(MACRO_MODELS) $(OWN_NETLIST) scripts/checks/reset_tb.sv \
	  > $(OWN_DIR)/reset_sim.log 2>&1; s=$$?; $(call verdict,$(OWN_DIR)/reset_sim.log,$$s)

# 10. SHIFT PHASE BALANCE
.PHONY: check-phase-balance
check-phase-balance: $(OWN_DEF_DEP) $(OWN_DIR)/chains.stamp scripts/checks/phase_balance.py scripts/checks/layout_cells.py
	@mkdir -p $(OWN_DIR)
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/phase_balance.py $(OWN_DEF) $(OWN_CHAINS) \
	  > $(OWN_DIR)/phase_balance.log 2>&1; s=$$?; $(call verdict,$(OWN_DIR)/phase_balance.log,$$s)

# ALL
OWN_CHECKS = skew utilization slvt hold-buffers idle-power idle-gates ir chains scan-sim bist-sim reset-sim phase-balance \
  equivalence

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check > $(OWN_DIR)/$$check.out 2>&1 || failed=$$((failed + 1)); \
	  lines=$$(grep -E "^(PASS|FAIL)" $(OWN_DIR)/$$check.out); \
	  test -n "$$lines" || lines="FAIL: did not run ($$(tail -1 $(OWN_DIR)/$$check.out))"; \
	  echo "$$lines" | sed "s/^/$$check: /"; \
	done; \
	echo "own checks on the $(OWN_STAGE) design: $$failed of $(words $(OWN_CHECKS)) failed"; test $$failed -eq 0

# EQUIVALENCE
# The stage's netlist proved equal to the synthesized one register by register, with scan off (the synthesized
# netlist is proved equal to the RTL unit by unit by make equivalence-synth). It stands beside sign-off's rtl check.
.PHONY: check-equivalence
check-equivalence: $(OWN_NETLIST_DEP)
	@mkdir -p $(OWN_DIR)
	@if $(MAKE) --no-print-directory equivalence-placed LAYOUT_NETLIST=$(abspath $(OWN_NETLIST)) \
	  EQ_DIR=$(abspath $(OWN_DIR))/equivalence > $(OWN_DIR)/equivalence.log 2>&1; then \
	  grep -E "^eq_placed_netlist:" $(OWN_DIR)/equivalence.log; \
	  echo "PASS: the $(OWN_STAGE) netlist is proved equal to the synthesized netlist, register by register"; \
	else \
	  tail -5 $(OWN_DIR)/equivalence.log; \
	  echo "FAIL: the $(OWN_STAGE) netlist is not proved equal to the synthesized netlist"; exit 1; \
	fi

# BAD INPUTS
# Each check is run once on a damaged copy of its input and must fail there, printing the given text
BAD_DIR     = $(OWN_DIR)/bad

# One two-input AND of the netlist made an OR
.PHONY: check-equivalence-bad
check-equivalence-bad: $(OWN_NETLIST_DEP)
	@mkdir -p $(BAD_DIR)
	@sed -e '0,/^ *AND2x2_ASAP7_75t_R /s//  OR2x2_ASAP7_75t_R /' $(OWN_NETLIST) > $(BAD_DIR)/and_to_or.v
	@! cmp -s $(OWN_NETLIST) $(BAD_DIR)/and_to_or.v || { echo "FAIL: cannot run: no AND2x2 to change"; exit 1; }
	@if $(MAKE) --no-print-directory check-equivalence OWN_NETLIST=$(abspath $(BAD_DIR))/and_to_or.v \
	  OWN_DIR=$(BAD_DIR)/equivalence_run > $(BAD_DIR)/equivalence.log 2>&1; then \
	  echo "FAIL: a netlist with one AND made an OR passed"; exit 1; \
	else \
	  grep "^FAIL" $(BAD_DIR)/equivalence.log; echo "seen to fail on a bad input"; \
	fi
expect_fail = grep -E "^(MISS|FAIL)" $(1) | head -3; test $(2) -ne 0 && grep -qF -- "$(3)" $(1) && echo "seen to fail on a bad input"
BAD_ENV     = LAYOUT_LEFS="$(LAYOUT_LEFS)" PLATFORM_DIR=$(KIT_DIR) CHECK_SPEF=$(OWN_SPEF)

.PHONY: check-skew-bad check-utilization-bad check-slvt-bad check-hold-buffers-bad check-idle-power-bad check-ir-bad \
  check-chains-bad check-scan-sim-bad check-bist-sim-bad check-reset-sim-bad

# The latest register of the good run gets ten more buffers on its clock
check-skew-bad: $(OWN_VIEWS) scripts/checks/bad_skew.tcl
	@mkdir -p $(BAD_DIR)
	@test -s $(OWN_DIR)/skew_SS.log || $(MAKE) --no-print-directory check-skew > /dev/null 2>&1 || true
	@pin=$$(sed -n 's/^latest .* ps at //p' $(OWN_DIR)/skew_SS.log); test -n "$$pin" || { echo "FAIL: no good skew run"; exit 1; }; \
	  $(BAD_ENV) CHECK_DEF=$(OWN_DEF) CHECK_LIBS="$(call corner_libs,SS)" BAD_PIN="$$pin" BAD_DEF=$(BAD_DIR)/skew.def \
	    $(OWN_LAYOUT_RUN) scripts/checks/bad_skew.tcl > $(BAD_DIR)/skew_make.log 2>&1 || { tail -5 $(BAD_DIR)/skew_make.log; exit 1; }; \
	  $(BAD_ENV) CHECK_DEF=$(BAD_DIR)/skew.def CHECK_LIBS="$(call corner_libs,SS)" CHECK_CORNER=SS \
	    $(OWN_LAYOUT_RUN) scripts/checks/clock_skew.tcl > $(BAD_DIR)/skew.log 2>&1; \
	  s=$$?; grep -E "^(latest|FIGURE)" $(OWN_DIR)/skew_SS.log $(BAD_DIR)/skew.log; \
	  $(call expect_fail,$(BAD_DIR)/skew.log,$$s,at $$pin)

check-utilization-bad: $(OWN_DEF_DEP)
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py rows $(OWN_DEF) $(BAD_DIR)/rows.def; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/utilization.py $(BAD_DIR)/rows.def > $(BAD_DIR)/utilization.log 2>&1; \
	  s=$$?; $(call expect_fail,$(BAD_DIR)/utilization.log,$$s,FAIL: utilization)

check-slvt-bad: $(OWN_DEF_DEP)
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py slvt $(OWN_DEF) $(BAD_DIR)/slvt.def; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/slvt_share.py $(BAD_DIR)/slvt.def > $(BAD_DIR)/slvt.log 2>&1; \
	  s=$$?; $(call expect_fail,$(BAD_DIR)/slvt.log,$$s,FAIL: SLVT)

check-hold-buffers-bad: $(OWN_DEF_DEP)
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py hold $(OWN_DEF) $(BAD_DIR)/hold.def; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/hold_buffers.py $(BAD_DIR)/hold.def > $(BAD_DIR)/hold_buffers.log 2>&1; \
	  s=$$?; $(call expect_fail,$(BAD_DIR)/hold_buffers.log,$$s,FAIL: hold buffers)

# Three damaged logs of the workload run: the idle window given the worst window's times, the worst window given the
# idle window's, and the random window's end left out
BAD_POWER = $(OWN_ENV) $(OWN_ACTIVITY) CHECK_RUN_LOG=$(BAD_DIR)/workload_$(1).log CHECK_LIBS="$(call corner_libs,TT)" \
  POWER_DIR=$(BAD_DIR)/power_$(1) $(OWN_LAYOUT_RUN) scripts/checks/idle_power.tcl > $(BAD_DIR)/idle_power_$(1).log 2>&1

.PHONY: check-idle-power-bad-idle check-idle-power-bad-worst check-idle-power-bad-missing
check-idle-power-bad: check-idle-power-bad-idle check-idle-power-bad-worst check-idle-power-bad-missing

check-idle-power-bad-idle: $(OWN_VIEWS) $(OWN_DIR)/workload.vcd
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py window $(OWN_DIR)/workload.log $(BAD_DIR)/workload_idle.log; \
	  $(call BAD_POWER,idle); s=$$?; $(call expect_fail,$(BAD_DIR)/idle_power_idle.log,$$s,FAIL: idle cell power)

check-idle-power-bad-worst: $(OWN_VIEWS) $(OWN_DIR)/workload.vcd
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py worst_window $(OWN_DIR)/workload.log $(BAD_DIR)/workload_worst.log; \
	  $(call BAD_POWER,worst); s=$$?; $(call power_table,$(BAD_DIR)/idle_power_worst.log); \
	  $(call expect_fail,$(BAD_DIR)/idle_power_worst.log,$$s,more than the worst window's)

check-idle-power-bad-missing: $(OWN_VIEWS) $(OWN_DIR)/workload.vcd
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py missing_window $(OWN_DIR)/workload.log $(BAD_DIR)/workload_missing.log; \
	  $(call BAD_POWER,missing); s=$$?; $(call expect_fail,$(BAD_DIR)/idle_power_missing.log,$$s,prints no random_end_ns)

# The idle window is given the worst window's times
check-idle-gates-bad: $(OWN_NETLIST_DEP) $(OWN_DIR)/workload.vcd
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py window $(OWN_DIR)/workload.log $(BAD_DIR)/workload.log; \
	  python3 scripts/checks/idle_gates.py $(OWN_NETLIST) $(OWN_DIR)/workload.vcd $(BAD_DIR)/workload.log wallaby_tlb_tb/dut \
	    > $(BAD_DIR)/idle_gates.log 2>&1; s=$$?; $(call expect_fail,$(BAD_DIR)/idle_gates.log,$$s,FAIL: 24 root gate)

# Survivor 23 of the mutation run (the control gate's test enable stuck high) shows at no port, so the idle-gate check
# of a netlist that carries it is its test
.PHONY: check-idle-gates-control-gate
check-idle-gates-control-gate: $(OWN_CELLS) $(OWN_NETLIST_DEP)
	@mkdir -p $(BAD_DIR)/control_gate
	@python3 scripts/checks/bad_inputs.py control_gate_test_enable $(OWN_NETLIST) $(BAD_DIR)/control_gate/wallaby_tlb.v \
	  && $(MAKE) --no-print-directory OWN_NETLIST=$(BAD_DIR)/control_gate/wallaby_tlb.v OWN_BENCH=$(BAD_DIR)/control_gate/bench/bench \
	    $(BAD_DIR)/control_gate/bench/bench > $(BAD_DIR)/control_gate/build.log 2>&1 || { tail -5 $(BAD_DIR)/control_gate/build.log; exit 1; }; \
	  scripts/checks/bench_run.sh $(BAD_DIR)/control_gate/bench/bench $(BAD_DIR)/control_gate/workload.log workload $(OWN_SIM_RANDOM) \
	    +dump_file=$(BAD_DIR)/control_gate/workload.vcd +dump_from_ns=0 > $(BAD_DIR)/control_gate/workload.verdict || true; \
	  python3 scripts/checks/idle_gates.py $(BAD_DIR)/control_gate/wallaby_tlb.v $(BAD_DIR)/control_gate/workload.vcd \
	    $(BAD_DIR)/control_gate/workload.log wallaby_tlb_tb/dut > $(BAD_DIR)/idle_gates_control.log 2>&1; \
	  s=$$?; $(call expect_fail,$(BAD_DIR)/idle_gates_control.log,$$s,MISS u_gate_control)

# Stripes of M5 to M9 a twentieth as wide, in shift, and a VDD feed point moved off its strap
.PHONY: check-ir-bad-grid check-ir-bad-sources
check-ir-bad: check-ir-bad-grid check-ir-bad-sources

check-ir-bad-sources: $(OWN_VIEWS) $(IR_SOURCES)
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py feed_point $(IR_SOURCES) $(BAD_DIR)/power_sources.txt; \
	  $(BAD_ENV) CHECK_DEF=$(OWN_DEF) $(IR_ENV) IR_SOURCES=$(BAD_DIR)/power_sources.txt IR_CASE=shift \
	    IR_DIR=$(BAD_DIR)/ir_sources $(OWN_LAYOUT_RUN) scripts/checks/ir_maps.tcl > $(BAD_DIR)/ir_sources.log 2>&1; \
	  s=$$?; $(call expect_fail,$(BAD_DIR)/ir_sources.log,$$s,is on no VDD wire)

check-ir-bad-grid: $(OWN_VIEWS) $(IR_SOURCES)
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py grid $(OWN_DEF) $(BAD_DIR)/grid.def; \
	  $(BAD_ENV) CHECK_DEF=$(BAD_DIR)/grid.def $(IR_ENV) IR_CASE=shift IR_DIR=$(BAD_DIR)/ir_shift \
	    $(OWN_LAYOUT_RUN) scripts/checks/ir_maps.tcl > $(BAD_DIR)/ir.log 2>&1; \
	  s=$$?; grep "^FIGURE" $(BAD_DIR)/ir.log; $(call expect_fail,$(BAD_DIR)/ir.log,$$s,FAIL: shift IR drop)

check-chains-bad: $(OWN_DEF_DEP) $(OWN_DIR)/chains.stamp
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py chains $(OWN_CHAINS) $(BAD_DIR)/wallaby_tlb.chains; \
	  $(OWN_ENV) CHECK_CHAINS=$(BAD_DIR)/wallaby_tlb.chains $(OWN_LAYOUT_RUN) scripts/checks/chains.tcl \
	    > $(BAD_DIR)/chains.log 2>&1; s=$$?; $(call expect_fail,$(BAD_DIR)/chains.log,$$s,MISS chain 5)

check-scan-sim-bad: $(OWN_CELLS) $(OWN_NETLIST_DEP) $(OWN_DIR)/chains.stamp
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py scan_input $(OWN_NETLIST) $(BAD_DIR)/scan_input.v $(OWN_CHAINS) \
	  && $(MAKE) --no-print-directory OWN_NETLIST=$(BAD_DIR)/scan_input.v OWN_SCAN=$(BAD_DIR)/scan/scan_sim \
	    $(BAD_DIR)/scan/scan_sim > $(BAD_DIR)/scan_build.log 2>&1 || { tail -5 $(BAD_DIR)/scan_build.log; exit 1; }; \
	  $(BAD_DIR)/scan/scan_sim $(OWN_SIM_RANDOM) > $(BAD_DIR)/scan_sim.log 2>&1; \
	  s=$$?; grep -E "^(flush|capture)" $(BAD_DIR)/scan_sim.log; $(call expect_fail,$(BAD_DIR)/scan_sim.log,$$s,FAIL: the shift)

# Survivor 20 of the mutation run (the fabric root's shift clock inverted) acts only in shift mode, on chains that exist
# only after placement, so the shift simulation of the netlist is its test
.PHONY: check-scan-sim-fabric-clock
check-scan-sim-fabric-clock: $(OWN_CELLS) $(OWN_NETLIST_DEP) $(OWN_DIR)/chains.stamp
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py fabric_shift_clock $(OWN_NETLIST) $(BAD_DIR)/fabric_shift_clock.v \
	  && $(MAKE) --no-print-directory OWN_NETLIST=$(BAD_DIR)/fabric_shift_clock.v OWN_SCAN=$(BAD_DIR)/scan_clock/scan_sim \
	    $(BAD_DIR)/scan_clock/scan_sim > $(BAD_DIR)/scan_clock_build.log 2>&1 || { tail -5 $(BAD_DIR)/scan_clock_build.log; exit 1; }; \
	  $(BAD_DIR)/scan_clock/scan_sim $(OWN_SIM_RANDOM) > $(BAD_DIR)/scan_clock_sim.log 2>&1; \
	  s=$$?; grep -E "^(flush|capture)" $(BAD_DIR)/scan_clock_sim.log; \
	  $(call expect_fail,$(BAD_DIR)/scan_clock_sim.log,$$s,FAIL: the shift)

check-bist-sim-bad: $(OWN_CELLS) $(OWN_NETLIST_DEP)
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py write_enable $(OWN_NETLIST) $(BAD_DIR)/write_enable.v \
	  && $(MAKE) --no-print-directory OWN_NETLIST=$(BAD_DIR)/write_enable.v OWN_BENCH=$(BAD_DIR)/bench/bench \
	    $(BAD_DIR)/bench/bench > $(BAD_DIR)/bench_build.log 2>&1 || { tail -5 $(BAD_DIR)/bench_build.log; exit 1; }; \
	  scripts/checks/bench_run.sh $(BAD_DIR)/bench/bench $(BAD_DIR)/bist_run.log bist $(OWN_SIM_RANDOM) \
	    > $(BAD_DIR)/bist_sim.log 2>&1; s=$$?; $(call expect_fail,$(BAD_DIR)/bist_sim.log,$$s,FAIL: the testbench)

check-reset-sim-bad: $(OWN_CELLS) $(OWN_NETLIST_DEP)
	@mkdir -p $(BAD_DIR)
	@python3 scripts/checks/bad_inputs.py reset $(OWN_NETLIST) $(BAD_DIR)/reset.v; \
	  $(OWN_SIM_FOUR) --top reset_tb $(OWN_CELLS) $(MACRO_MODELS) $(BAD_DIR)/reset.v scripts/checks/reset_tb.sv \
	    > $(BAD_DIR)/reset_sim.log 2>&1; s=$$?; $(call expect_fail,$(BAD_DIR)/reset_sim.log,$$s,control outputs unknown after reset)

# Phases by four vertical strips of equal flop count, as placement regions would give them
.PHONY: check-phase-balance-bad
check-phase-balance-bad: $(OWN_DEF_DEP) $(OWN_DIR)/chains.stamp
	@mkdir -p $(BAD_DIR)
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/phase_balance.py $(OWN_DEF) $(OWN_CHAINS) \
	  --write-strips $(BAD_DIR)/strips.chains > $(BAD_DIR)/strips.log 2>&1 || { tail -3 $(BAD_DIR)/strips.log; exit 1; }; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" python3 scripts/checks/phase_balance.py $(OWN_DEF) $(BAD_DIR)/strips.chains \
	    > $(BAD_DIR)/phase_balance.log 2>&1; s=$$?; grep "^FIGURE phase_share_worst" $(BAD_DIR)/phase_balance.log; \
	  $(call expect_fail,$(BAD_DIR)/phase_balance.log,$$s,FAIL: shift phase share)

.PHONY: own-checks-bad
own-checks-bad:
	@mkdir -p $(BAD_DIR)
	@failed=0; for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory check-$$check-bad > $(BAD_DIR)/$$check.out 2>&1; then echo "$$check: seen to fail on its bad input"; \
	  else echo "$$check: NOT seen to fail on its bad input ($$(tail -1 $(BAD_DIR)/$$check.out))"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
