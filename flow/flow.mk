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
$(LAYOUT_BUILD)/flow.sdc: constraints/flow.sdc constraints/interfaces.sdc
	mkdir -p $(@D)
	sed -e '/^source .*interfaces.sdc/{r constraints/interfaces.sdc' -e 'd}' constraints/flow.sdc > $@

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

$(LAYOUT_BUILD)/placed.png: $(PLACED_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$< IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(LAYOUT_BUILD)/image.log 2>&1

.PHONY: picture
picture: $(LAYOUT_BUILD)/placed.png

# FLOORPLAN AND SCAN TARGETS
CHAIN_FILE   = $(LAYOUT_RESULTS)/wallaby_tlb.chains
CHECK_CONFIG = flow/config.mk

.PHONY: check-layout
check-layout: $(PLACED_DB)
	@$(LAYOUT_ENV) LAYOUT_DB=$(PLACED_DB) CHAIN_FILE=$(CHAIN_FILE) FLOW_CONFIG=$(CHECK_CONFIG) \
	  $(LAYOUT_RUN) scripts/check_layout.tcl > $(LAYOUT_BUILD)/check_layout.log 2>&1; status=$$?; \
	  grep -E "^(MISS|utilization|chain|layout)" $(LAYOUT_BUILD)/check_layout.log; exit $$status
