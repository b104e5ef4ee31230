# BACK END
# Clock tree, routing, fill and the final views, from the placed database on, in the same work area. Each
# stage leaves its database in the results folder and runs again when its input or its own scripts change.
BACKEND_SETTINGS = \
  CORNERS='slow fast' \
  'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  LAYER_PARASITICS_FILE=$(LAYOUT_DIR)/backend_rc.tcl \
  FLOW_SDC=$(LAYOUT_BUILD)/flow.sdc \
  PRE_CTS_TCL=$(LAYOUT_DIR)/backend_cts_pre.tcl \
  POST_CTS_TCL=$(LAYOUT_DIR)/backend_cts_post.tcl \
  SKIP_CTS_REPAIR_TIMING=1 \
  SETUP_SLACK_MARGIN=10 \
  HOLD_SLACK_MARGIN=10 \
  PRE_GLOBAL_ROUTE_TCL=$(LAYOUT_DIR)/backend_grt_pre.tcl \
  PRE_DETAIL_ROUTE_TCL=$(LAYOUT_DIR)/backend_route_pre.tcl \
  'FILL_CELLS=$(BACKEND_FILL_CELLS)' \
  PWR_NETS_VOLTAGES= \
  GND_NETS_VOLTAGES= \
  ADDITIONAL_GDS=$(MACRO_GDS)

# Repair aims 10 ps past both checks, for the gap between the flow's parasitics and sign-off's extraction.
# Decap and fill of every flavour, since each row's implant takes its own
BACKEND_FILL_CELLS = $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# As the flow's settings, which the platform's own list replaces inside the flow
BACKEND_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

BACKEND_ORFS = $(ORFS) $(BACKEND_SETTINGS) $(BACKEND_TOOL_SETTINGS)
BACKEND_DIR  = $(LAYOUT_BUILD)/backend
ECO_RESULTS  = $(LAYOUT_WORK)/results/asap7/wallaby_tlb/eco
FINAL_DEF    = $(LAYOUT_BUILD)/wallaby_tlb.final.def
FINAL_GDS    = $(LAYOUT_BUILD)/wallaby_tlb.gds
FINAL_NETLIST = $(LAYOUT_BUILD)/wallaby_tlb.final.v

# CLOCK TREE
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_BUILD)/flow.sdc flow/backend_rc.tcl \
  flow/backend_cts_pre.tcl flow/backend_cts_post.tcl
	$(BACKEND_ORFS) do-cts

# GLOBAL ROUTE, with timing repair on its parasitics
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb flow/backend_grt_pre.tcl
	$(BACKEND_ORFS) do-grt

# DETAILED ROUTE, with decap and fill placed ahead of it
$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb flow/backend_route_pre.tcl
	$(BACKEND_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL VIEWS
# The database, DEF and netlist are written before extraction; the GDS is merged from the DEF
MACRO_GDS = $(LAYOUT_BUILD)/fakeram.gds
$(MACRO_GDS): flow/backend_macro_gds.py
	klayout -zz -r flow/backend_macro_gds.py -rd out=$@ -rd lefs="$(filter %fakeram_256x128.lef %fakeram_32x46.lef,$(LAYOUT_LEFS))"

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/5_route.odb $(MACRO_GDS)
	$(BACKEND_ORFS) do-finish do-gds

$(FINAL_DEF): $(LAYOUT_RESULTS)/6_final.gds flow/backend_gds_pins.py
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_NETLIST)
	klayout -zz -r flow/backend_gds_pins.py -rd in_gds=$(LAYOUT_RESULTS)/6_final.gds -rd out_gds=$(FINAL_GDS)

.PHONY: cts grt route final
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(FINAL_DEF)

# ECO ROUND
# The routed design's last setup, hold and slew misses are repaired on extracted parasitics, routed again in
# place, and written as the final stage of its own variant, whose views then replace the final files
$(ECO_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/6_final.gds flow/backend_eco.tcl
	mkdir -p $(@D) $(BACKEND_DIR)
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(LAYOUT_ENV) FAST_LIBS="$(FAST_LIBS)" LAYOUT_DB=$(LAYOUT_RESULTS)/6_final.odb ECO_DB=$@ \
	  ECO_SDC=$(ECO_RESULTS)/6_1_fill.sdc SPEF_DIR=$(SIGNOFF_LAYOUT_OUT)/parasitics RESULTS_DIR=$(ECO_RESULTS) \
	  FILL_CELLS="$(BACKEND_FILL_CELLS)" DONT_USE_CELLS="$(BACKEND_DONT_USE)" \
	  $(BACKEND_ECO_RUN) flow/backend_eco.tcl > $(BACKEND_DIR)/eco.log 2>&1 || (tail -20 $(BACKEND_DIR)/eco.log; exit 1)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(MACRO_GDS)
	$(BACKEND_ORFS) FLOW_VARIANT=eco do-6_report do-gds

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(FINAL_NETLIST)
	klayout -zz -r flow/backend_gds_pins.py -rd in_gds=$(ECO_RESULTS)/6_final.gds -rd out_gds=$(FINAL_GDS)

# TIMING BY STAGE
# Each mode at each corner in a session of its own, side by side
FAST_LIBS = $(foreach vt,LVT RVT SLVT,$(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz) \
  $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib $(KIT_DIR)/lib/NLDM/fakeram_32x46.lib
BACKEND_TIMING = $(BACKEND_DIR)/timing

# $(1) stage name, $(2) database, $(3) parasitics: placement, global_routing, extract or a SPEF file
define stage_timing
	mkdir -p $(BACKEND_TIMING)/$(1)
	@for mode in func shift capture; do for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  $(LAYOUT_ENV) LAYOUT_DB=$(2) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_LIBS="$$libs" \
	    TIMING_PARASITICS=$(3) TIMING_DIR=$(BACKEND_TIMING)/$(1) CLOCK_REPORT=1 \
	    $(BACKEND_REPORT_RUN) flow/backend_timing.tcl > $(BACKEND_TIMING)/$(1)/$$mode.$$corner.log 2>&1 & \
	done; done; wait
	@cat $(BACKEND_TIMING)/$(1)/*/*/summary.txt
endef

.PHONY: cts-timing grt-timing route-timing final-timing eco-timing
cts-timing: $(LAYOUT_RESULTS)/4_cts.odb flow/backend_timing.tcl
	$(call stage_timing,cts,$(LAYOUT_RESULTS)/4_cts.odb,placement)

grt-timing: $(LAYOUT_RESULTS)/5_1_grt.odb flow/backend_timing.tcl
	$(call stage_timing,grt,$(LAYOUT_RESULTS)/5_1_grt.odb,global_routing)
	@grep -h -E "GRT-0096|overflow" $(LAYOUT_WORK)/logs/asap7/wallaby_tlb/base/5_1_grt.log | tail -4

final-timing: $(FINAL_DEF) flow/backend_timing.tcl
	$(call stage_timing,final,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_RESULTS)/6_final.spef)

eco-timing: $(ECO_RESULTS)/6_final.gds flow/backend_timing.tcl
	$(call stage_timing,eco,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef)

# SCAN PATHS IN SHIFT
# Chain inputs, lockup latches and scan_out ports timed in shift on the final layout at both corners, by the open
# timer that sign-off runs, on sign-off's own extraction. The router's SPEF names its hierarchy with the character
# that the flat instance names hold, so that timer reads it only in part. SHIFT_SDC names another shift constraint
# file to compare with. Nothing is rebuilt here.
SHIFT_SDC       ?= constraints/shift.sdc
SHIFT_TIMING    ?= $(BACKEND_DIR)/shift_scan
SHIFT_SIGNOFF   ?= build/signoff/wallaby_tlb
SHIFT_SPEF_SLOW ?= $(SHIFT_SIGNOFF)/parasitics/SS.spef
SHIFT_SPEF_FAST ?= $(SHIFT_SIGNOFF)/parasitics/FF.spef
.PHONY: shift-scan-timing
shift-scan-timing:
	@for file in $(FINAL_DEF) $(SHIFT_SPEF_SLOW) $(SHIFT_SPEF_FAST); do \
	  test -s $$file || { echo "FAIL: no $$file: run make eco and a sign-off run of the layout"; exit 1; }; done
	mkdir -p $(SHIFT_TIMING)
	@for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; spef=$(SHIFT_SPEF_SLOW); [ $$corner = fast ] && { libs="$(FAST_LIBS)"; spef=$(SHIFT_SPEF_FAST); }; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" TIMING_LIBS="$$libs" SCAN_DEF=$(FINAL_DEF) SCAN_SPEF=$$spef \
	    SHIFT_SDC=$(SHIFT_SDC) SCAN_DIR=$(SHIFT_TIMING) SCAN_CORNER=$$corner \
	    openroad -exit -no_init -threads 1 flow/shift_scan_paths.tcl > $(SHIFT_TIMING)/$$corner.log 2>&1 & \
	done; wait
	@for corner in slow fast; do \
	  test -s $(SHIFT_TIMING)/$$corner/summary.txt || { echo "FAIL: no shift summary at $$corner"; tail -5 $(SHIFT_TIMING)/$$corner.log; exit 1; }; \
	  cat $(SHIFT_TIMING)/$$corner/summary.txt; \
	done

# CELLS, AREA AND BUMPS BY STAGE
.PHONY: cells
cells: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_RESULTS)/6_final.odb flow/backend_cells.tcl
	mkdir -p $(BACKEND_DIR)
	@for stage in 4_cts 5_1_grt 6_final; do \
	  $(LAYOUT_ENV) LAYOUT_DB=$(LAYOUT_RESULTS)/$$stage.odb CELLS_REPORT=$(BACKEND_DIR)/$$stage.cells.txt \
	    $(BACKEND_REPORT_RUN) flow/backend_cells.tcl > $(BACKEND_DIR)/$$stage.cells.log 2>&1 & \
	done; wait
	@head -50 $(BACKEND_DIR)/*.cells.txt

# Feed points for the power section of the sign-off configuration
$(BACKEND_DIR)/bumps.txt: $(LAYOUT_RESULTS)/6_final.odb flow/backend_bumps.tcl
	mkdir -p $(@D)
	$(LAYOUT_ENV) LAYOUT_DB=$< BUMP_REPORT=$@ $(BACKEND_REPORT_RUN) flow/backend_bumps.tcl > $(BACKEND_DIR)/bumps.log 2>&1

.PHONY: bumps
bumps: $(BACKEND_DIR)/bumps.txt
	cat $<

# ROUTED PICTURE
$(BACKEND_DIR)/routed.png: $(FINAL_DEF) flow/image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_DEF=$(FINAL_DEF) IMAGE_FILE=$@ \
	  openroad -no_init -exit flow/image.tcl > $(BACKEND_DIR)/image.log 2>&1

.PHONY: routed-picture
routed-picture: $(BACKEND_DIR)/routed.png

# LAYOUT SIGN-OFF
# Slack, limits, the tree and the routing of the final files, without the decks and the simulations
.PHONY: signoff-layout
signoff-layout: $(FINAL_DEF)
	$(SIGNOFF) run signoff/wallaby_tlb.toml --only $(SIGNOFF_LAYOUT) -j $(TOOL_THREADS) -D layout=$(LAYOUT_BUILD) --out $(SIGNOFF_LAYOUT_OUT)
