# CONTINUOUS INTEGRATION
# Sign-off checks that CI runs on the sources before the layout
CI_CHECKS = lock,design,bench,mutants,coverage

# LAYOUT
# OpenROAD-flow-scripts runs the stages with the hooks and settings of flow/; a stage reruns when its own
# script or the netlist changes, and each stage's database stays in the results folder.
LAYOUT_DIR     := $(CURDIR)/flow
LAYOUT_BUILD   := $(CURDIR)/build/flow
LAYOUT_WORK    := $(LAYOUT_BUILD)/orfs
LAYOUT_RESULTS := $(LAYOUT_WORK)/results/asap7/wallaby_tlb/base
LAYOUT_STAMPS  := $(LAYOUT_BUILD)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_DIR)/config.mk \
  WORK_HOME=$(LAYOUT_WORK) LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_BUILD=$(LAYOUT_BUILD) $(LAYOUT_TOOL) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# The layout's constraints are one file, since the flow copies it away from its neighbours
$(LAYOUT_BUILD)/flow.sdc: constraints/flow.sdc constraints/interfaces.sdc constraints/shift_ports.sdc
	mkdir -p $(@D)
	sed -e '/^source .*interfaces.sdc/{r constraints/interfaces.sdc' -e 'd}' \
	  -e '/^source .*shift_ports.sdc/{r constraints/shift_ports.sdc' -e 'd}' constraints/flow.sdc > $@

$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/synth.v
	mkdir -p $(@D)
	cp $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.*

$(LAYOUT_RESULTS)/1_2_yosys.sdc: $(LAYOUT_BUILD)/flow.sdc
	mkdir -p $(@D)
	cp $< $@
	rm -f $(LAYOUT_RESULTS)/1_synth.*

# STAGE STAMPS
$(LAYOUT_STAMPS)/floorplan: flow/config.mk flow/outline.tcl flow/pins.tcl flow/scan_swap.tcl
	rm -f $(LAYOUT_RESULTS)/2_* $(LAYOUT_RESULTS)/3_*
	mkdir -p $(@D) && touch $@

$(LAYOUT_STAMPS)/macros: flow/macros.tcl
	rm -f $(LAYOUT_RESULTS)/2_2_* $(LAYOUT_RESULTS)/2_3_* $(LAYOUT_RESULTS)/2_4_* $(LAYOUT_RESULTS)/2_floorplan* $(LAYOUT_RESULTS)/3_*
	mkdir -p $(@D) && touch $@

$(LAYOUT_STAMPS)/pdn: flow/pdn.tcl
	rm -f $(LAYOUT_RESULTS)/2_4_* $(LAYOUT_RESULTS)/2_floorplan* $(LAYOUT_RESULTS)/3_*
	mkdir -p $(@D) && touch $@

$(LAYOUT_STAMPS)/place: flow/scan_stitch.tcl
	rm -f $(LAYOUT_RESULTS)/3_3_* $(LAYOUT_RESULTS)/3_4_* $(LAYOUT_RESULTS)/3_5_* $(LAYOUT_RESULTS)/3_place*
	mkdir -p $(@D) && touch $@

LAYOUT_INPUTS = $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(LAYOUT_STAMPS)/floorplan $(LAYOUT_STAMPS)/macros $(LAYOUT_STAMPS)/pdn

.PHONY: floorplan place
floorplan: $(LAYOUT_INPUTS)
	$(ORFS) floorplan

place: $(LAYOUT_INPUTS) $(LAYOUT_STAMPS)/place
	$(ORFS) place

# VIEWS FOR THE FLOW'S OWN SCRIPTS
KIT_DIR     = $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x128.lef $(KIT_DIR)/lef/fakeram_32x46.lef
SLOW_LIBS   = $(foreach vt,LVT RVT SLVT,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram_32x46.lib
LAYOUT_ENV  = LAYOUT_LEFS="$(LAYOUT_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(KIT_DIR)

# TIMING AFTER PLACEMENT
# Each mode at the slow corner in a session of its own
PLACED_DB  = $(LAYOUT_RESULTS)/3_place.odb
TIMING_DIR = $(LAYOUT_BUILD)/timing

$(TIMING_DIR)/%/summary.txt: $(PLACED_DB) constraints/%.sdc constraints/interfaces.sdc flow/timing.tcl
	mkdir -p $(@D)
	@$(LAYOUT_ENV) LAYOUT_DB=$(PLACED_DB) TIMING_MODE=$* TIMING_DIR=$(TIMING_DIR) \
	  $(LAYOUT_RUN) flow/timing.tcl > $(@D)/timing.log 2>&1 || (tail -20 $(@D)/timing.log; exit 1)

.PHONY: timing
timing: $(foreach mode,func shift capture,$(TIMING_DIR)/$(mode)/summary.txt)
	cat $^

# PLACED DEF AND PICTURE
PLACED_DEF = $(LAYOUT_BUILD)/wallaby_tlb.placed.def

$(PLACED_DEF): $(PLACED_DB) flow/write_def.tcl
	@$(LAYOUT_ENV) LAYOUT_DB=$(PLACED_DB) LAYOUT_DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(LAYOUT_BUILD)/write_def.log 2>&1

# The full-size drawing is scaled to 900 pixels across and 64 colours, which keeps the picture under 200 KB
$(LAYOUT_BUILD)/placed.png: $(PLACED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< IMAGE_FILE=$(LAYOUT_BUILD)/placed_full.png \
	  openroad -threads $(TOOL_THREADS) -no_init -exit flow/image.tcl > $(LAYOUT_BUILD)/image.log 2>&1 \
	  || (tail -20 $(LAYOUT_BUILD)/image.log; exit 1)
	convert $(LAYOUT_BUILD)/placed_full.png -resize 900x -colors 64 PNG8:$@
	@size=$$(stat -c %s $@); echo "picture: $@, $$size bytes"; test $$size -lt 204800

.PHONY: picture picture-doc
picture: $(LAYOUT_BUILD)/placed.png

# Copied into the documents by hand once the picture has been looked at
picture-doc: $(LAYOUT_BUILD)/placed.png
	cp $< doc/layout_placed.png

# PLACED NETLIST
LAYOUT_NETLIST = $(LAYOUT_BUILD)/wallaby_tlb.placed.v

$(LAYOUT_NETLIST): $(PLACED_DB) flow/write_netlist.tcl
	@$(LAYOUT_ENV) LAYOUT_DB=$(PLACED_DB) LAYOUT_NETLIST=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $(LAYOUT_BUILD)/write_netlist.log 2>&1 \
	  || (tail -20 $(LAYOUT_BUILD)/write_netlist.log; exit 1)

equivalence-placed: $(LAYOUT_NETLIST)

# PLACEMENT CHECKS
# Each constraint file in a session of its own: the layout's copy and every mode. A pattern that matches nothing
# is only a warning of the reader, so the log is searched for it.
CHECK_DIR = $(LAYOUT_BUILD)/checks

.PHONY: check-placed
check-placed: $(PLACED_DB) $(LAYOUT_BUILD)/flow.sdc
	@mkdir -p $(CHECK_DIR)
	@for sdc in $(LAYOUT_BUILD)/flow.sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc; do \
	  name=$$(basename $$sdc .sdc); log=$(CHECK_DIR)/$$name.log; \
	  $(LAYOUT_ENV) LAYOUT_DB=$(PLACED_DB) CHECK_SDC=$$sdc CHECK_DIR=$(CHECK_DIR)/$$name \
	    $(LAYOUT_RUN) flow/check_placed.tcl > $$log 2>&1; status=$$?; \
	  grep -E "^MISS|not found|does nothing|names nothing|^Error|ERROR" $$log | head -20; \
	  if grep -q -E "not found|does nothing|names nothing" $$log; then status=1; fi; \
	  echo "check-placed: $$name exit $$status"; \
	  if [ $$status != 0 ]; then exit 1; fi; \
	done

# EARLY SIGN-OFF
.PHONY: signoff-early
signoff-early: $(PLACED_DEF)
	signoff run signoff/wallaby_tlb.toml -j $(TOOL_THREADS) --early $(PLACED_DEF) --out $(LAYOUT_BUILD)/signoff_early

# FLOORPLAN AND SCAN TARGETS
CHAIN_FILE   = $(LAYOUT_RESULTS)/wallaby_tlb.chains
CHECK_CONFIG = flow/config.mk

.PHONY: check-layout check-layout-bad
check-layout: $(PLACED_DB)
	@$(LAYOUT_ENV) LAYOUT_DB=$(PLACED_DB) CHAIN_FILE=$(CHAIN_FILE) FLOW_CONFIG=$(CHECK_CONFIG) \
	  $(LAYOUT_RUN) scripts/check_layout.tcl > $(LAYOUT_BUILD)/check_layout.log 2>&1; status=$$?; \
	  grep -E "^(MISS|utilization|chain|layout)|Error" $(LAYOUT_BUILD)/check_layout.log; exit $$status

# The layout check on settings broken on purpose (signals up to M8, a looser halo) must fail
check-layout-bad: $(PLACED_DB)
	@mkdir -p $(LAYOUT_BUILD)/bad
	sed -e 's/^export MAX_ROUTING_LAYER = M7/export MAX_ROUTING_LAYER = M8/' \
	  -e 's/^export MACRO_PLACE_HALO .*/export MACRO_PLACE_HALO     = 0.5 0.5/' flow/config.mk > $(LAYOUT_BUILD)/bad/config.mk
	@if $(MAKE) --no-print-directory check-layout CHECK_CONFIG=$(LAYOUT_BUILD)/bad/config.mk; then \
	  echo "check-layout-bad: the broken settings passed"; exit 1; \
	else \
	  echo "check-layout-bad: the broken settings failed, as they should"; \
	fi

# The layout check on the placed database with the first outlines' die (2.16 um margin all round) must fail
.PHONY: check-layout-old-die
check-layout-old-die: $(PLACED_DB) scripts/checks/old_die.tcl
	@mkdir -p $(LAYOUT_BUILD)/bad
	$(LAYOUT_ENV) LAYOUT_DB=$(PLACED_DB) OLD_DIE_DB=$(LAYOUT_BUILD)/bad/old_die.odb \
	  $(LAYOUT_RUN) scripts/checks/old_die.tcl > $(LAYOUT_BUILD)/bad/old_die.log 2>&1
	@$(MAKE) --no-print-directory check-layout PLACED_DB=$(LAYOUT_BUILD)/bad/old_die.odb > $(LAYOUT_BUILD)/bad/old_die.check 2>&1; \
	if grep -q "^MISS die aspect" $(LAYOUT_BUILD)/bad/old_die.check; then \
	  grep "^MISS die aspect" $(LAYOUT_BUILD)/bad/old_die.check; \
	  echo "check-layout-old-die: the old die failed, as it should"; \
	else \
	  echo "check-layout-old-die: the old die's aspect was not refused"; exit 1; \
	fi

# CI
# From a clean build folder of its own. The sign-off checks on the sources, mostly one long compile of the
# testbench, and then the bench on a miss queue that must fail, run beside synthesis and layout. The proof of the
# synthesized netlist runs during placement, and the early sign-off beside the proof of the placed netlist and the
# placement and layout checks. Threads are pinned so that no more than 15 cores are busy at once: 2 for the sign-off
# checks and the bench after them, 8 for synthesis and then placement, 4 for the proofs and 9 for the early
# sign-off, one for each mode and corner.
CI_BUILD = $(CURDIR)/build/ci
CI_LOGS  = $(CI_BUILD)/logs
CI_SYNTH = $(MAKE) --no-print-directory LAYOUT_BUILD=$(CI_BUILD) SYNTH_DIR=$(CI_BUILD)/synth

# Later steps never synthesize again, even where a source changes during the run
CI_MAKE  = $(CI_SYNTH) -o $(CI_BUILD)/synth/synth.v

# Each step writes its own log, whose end is shown if it fails
define ci_step
( echo "ci: $(1)"; start=$$(date +%s); if $(3) > $(CI_LOGS)/$(2).log 2>&1; then echo "ci: $(1) took $$(( $$(date +%s) - start )) s"; else echo "ci: $(1) failed after $$(( $$(date +%s) - start )) s"; tail -30 $(CI_LOGS)/$(2).log; exit 1; fi )
endef

.PHONY: ci
ci:
	rm -rf $(CI_BUILD)
	mkdir -p $(CI_LOGS)
	@$(call ci_step,tools,tools,$(MAKE) --no-print-directory tools-check)
	@$(call ci_step,front-end reset proof,formal,$(MAKE) --no-print-directory formal FORMAL_DIR=$(CI_BUILD)/formal)
	@start=$$(date +%s); \
	( status=0; \
	  $(call ci_step,sign-off checks,signoff_checks,signoff run signoff/wallaby_tlb.toml -j 2 --only $(CI_CHECKS) --out $(CI_BUILD)/signoff_checks) || status=1; \
	  $(call ci_step,bench on a miss queue that frees leaders at the end of the hold,bench_lingering_bad,$(MAKE) --no-print-directory bench-lingering-bad BENCH_BAD_DIR=$(CI_BUILD)/bench_lingering_bad BENCH_JOBS=2) || status=1; \
	  exit $$status ) & checks=$$!; \
	( $(call ci_step,synthesis,synthesis,$(CI_SYNTH) synth) || exit 1; \
	  $(call ci_step,equivalence of synthesis,equivalence_synth,$(CI_MAKE) equivalence-synth EQ_THREADS=4) & proof=$$!; \
	  if ! $(call ci_step,floorplan and placement,place,$(CI_MAKE) place TOOL_THREADS=8); then wait $$proof; exit 1; fi; \
	  $(call ci_step,early sign-off,signoff_early,$(CI_MAKE) signoff-early TOOL_THREADS=9) & early=$$!; \
	  failed=0; \
	  wait $$proof || failed=1; \
	  $(call ci_step,equivalence of placement,equivalence_placed,$(CI_MAKE) equivalence-placed EQ_THREADS=4) || failed=1; \
	  $(call ci_step,placement checks,check_placed,$(CI_MAKE) check-placed TOOL_THREADS=4) || failed=1; \
	  $(call ci_step,layout check,check_layout,$(CI_MAKE) check-layout TOOL_THREADS=4) || failed=1; \
	  wait $$early || failed=1; \
	  exit $$failed ) & layout=$$!; \
	failed=0; wait $$checks || failed=1; wait $$layout || failed=1; \
	echo "ci: all steps took $$(( $$(date +%s) - start )) s"; \
	if [ $$failed = 1 ]; then echo "ci: failed"; exit 1; fi; \
	echo "ci: passed"
