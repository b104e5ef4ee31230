# HAND-OFF VIEWS
# Every view of the final layout, after the ECO round, goes to build/views/ and is read back there by the tool
# that uses it. The layout is read and never remade: a stamp takes each input's time, so the views never start
# the flow. The sessions run side by side on one thread each.
include tools/views.mk

VIEWS_DIR     = build/views
VIEWS_WORK    = build/views_work
VIEWS_JOBS   ?= 4
VIEWS_DB      = $(ECO_RESULTS)/6_final.odb
VIEWS_IR      = build/checks/final
VIEWS_CONFIG  = signoff/wallaby_tlb.toml
VIEWS_OPENROAD = openroad -no_splash -no_init -threads 1 -exit
VIEWS_STA      = sta -no_splash -no_init -threads 1 -exit
VIEWS_ENV      = PLATFORM_DIR=$(KIT_DIR)

# Models in functional and shift mode at each corner, as MODE.CORNER
VIEWS_MODES   = func shift
VIEWS_CORNERS = SS TT FF
VIEWS_CASES   = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode).$(corner)))
VIEWS_MODELS  = $(foreach case,$(VIEWS_CASES),$(VIEWS_DIR)/wallaby_tlb.$(case).lib)
case_mode     = $(basename $(1))
case_corner   = $(subst .,,$(suffix $(1)))

# The kit's extraction rules hold one process corner, which serves every timing corner
VIEWS_RC_CORNERS = nominal:0
VIEWS_SPEF       = $(VIEWS_DIR)/wallaby_tlb.nominal.spef

# Sign-off's modes, in the order of its configuration, which the constraints step holds to this list
VIEWS_SDC_MODES = func shift capture

# IR maps of the own check, both modes, with at least these files
VIEWS_IR_FILES = drop_map.csv VDD.voltage.csv VSS.voltage.csv

# INPUTS
# The sign-off files must be the ECO round's, which its make target copies over the routed ones
$(VIEWS_WORK)/db.stamp: FORCE
	@$(call follow,$(VIEWS_DB))
	@cmp -s $(FINAL_DEF) $(ECO_RESULTS)/6_final.def || { echo "FAIL: $(FINAL_DEF) is not the ECO round's: run make eco"; exit 1; }
	@test ! $(ECO_RESULTS)/6_final.gds -nt $(FINAL_GDS) || { echo "FAIL: $(FINAL_GDS) is older than the ECO round's: run make eco"; exit 1; }

$(VIEWS_WORK)/gds.stamp: FORCE
	@$(call follow,$(FINAL_GDS))

$(VIEWS_WORK)/chains.stamp: FORCE
	@$(call follow,$(CHAIN_FILE))

# IR maps older than the final layout belong to another one
.PRECIOUS: $(VIEWS_WORK)/ir_%.stamp
$(VIEWS_WORK)/ir_%.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_IR_FILES); do \
	  map=$(VIEWS_IR)/ir_$*/$$file; \
	  test -s $$map || { echo "FAIL: no $$map: run make check-ir OWN_STAGE=final"; exit 1; }; \
	  test ! $(FINAL_DEF) -nt $$map || { echo "FAIL: $$map is older than $(FINAL_DEF): run make check-ir OWN_STAGE=final"; exit 1; }; \
	  test -f $@ && test ! $$map -nt $@ || touch $@; \
	done

# LAYOUT SESSION
# Netlists, parasitics and the abstract from the ECO round's database
$(VIEWS_WORK)/layout.done: $(VIEWS_WORK)/db.stamp scripts/views/layout.tcl scripts/views/common.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_RC_CORNERS="$(VIEWS_RC_CORNERS)" \
	  $(VIEWS_LAYOUT_RUN) scripts/views/layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 || (tail -20 $(VIEWS_WORK)/layout.log; exit 1)
	grep -q "^PASS" $(VIEWS_WORK)/layout.log
	touch $@

# CONSTRAINTS
# Each mode's files as one SDC, and a copy for the models without the driving cells
$(VIEWS_WORK)/sdc.done: $(VIEWS_CONFIG) $(wildcard constraints/*.sdc) scripts/views/sdc.py
	mkdir -p $(VIEWS_WORK)
	python3 scripts/views/sdc.py $(VIEWS_CONFIG) $(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_SDC_MODES) > $(VIEWS_WORK)/sdc.log 2>&1 || (cat $(VIEWS_WORK)/sdc.log; exit 1)
	touch $@

# TIMING MODELS
# One session for each mode and corner
$(VIEWS_DIR)/wallaby_tlb.%.lib: $(VIEWS_WORK)/layout.done $(VIEWS_WORK)/sdc.done scripts/views/model.tcl scripts/views/common.tcl
	$(VIEWS_ENV) VIEWS_DB=$(VIEWS_DB) VIEWS_LIBS="$(call corner_libs,$(call case_corner,$*))" \
	  VIEWS_SDC=$(VIEWS_WORK)/$(call case_mode,$*).model.sdc VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_MODEL=$@.part \
	  VIEWS_LIBRARY=wallaby_tlb_$(subst .,_,$*) $(VIEWS_LAYOUT_RUN) scripts/views/model.tcl \
	  > $(VIEWS_WORK)/model.$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/model.$*.log; exit 1)
	mv $@.part $@

# COPIES
$(VIEWS_DIR)/wallaby_tlb.gds: $(VIEWS_WORK)/gds.stamp
	mkdir -p $(@D)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/wallaby_tlb.chains: $(VIEWS_WORK)/chains.stamp
	mkdir -p $(@D)
	cp $(CHAIN_FILE) $@

$(VIEWS_WORK)/ir_%.copied: $(VIEWS_WORK)/ir_%.stamp scripts/checks/ir_picture.py
	rm -rf $(VIEWS_DIR)/ir/$*
	mkdir -p $(VIEWS_DIR)/ir/$*
	cp -rp $(VIEWS_IR)/ir_$*/. $(VIEWS_DIR)/ir/$*/
	python3 scripts/checks/ir_picture.py $(VIEWS_IR)/ir_$*/drop_map.csv $(VIEWS_DIR)/ir/$*/drop_map.png \
	  --title "Static IR drop, $* mode"
	touch $@

# READ-BACK
# The abstract and each model as one placed macro in OpenROAD; the netlist with the kit's Liberty, its
# parasitics and each mode's constraints in OpenSTA; the physical netlist with the kit's LEF in OpenROAD; and
# the pins of every view, the GDS's labels and the chains' ports against each other
VIEWS_READ    = $(VIEWS_WORK)/readback
VIEWS_SITE_LEFS = $(filter %asap7_tech_1x_201209.lef %asap7sc7p5t_28_R_1x_220121a.lef,$(LAYOUT_LEFS))

# The wrapper has the netlist's ports, each passed to one instance of the block
$(VIEWS_WORK)/wrapper.v: $(VIEWS_WORK)/layout.done scripts/views/wrapper.py
	python3 scripts/views/wrapper.py $(VIEWS_DIR)/wallaby_tlb.v $@

$(VIEWS_READ)/macro.%.ok: $(VIEWS_DIR)/wallaby_tlb.%.lib $(VIEWS_WORK)/wrapper.v $(VIEWS_WORK)/layout.done scripts/views/macro.tcl scripts/views/common.tcl
	@mkdir -p $(@D)
	@$(VIEWS_ENV) VIEWS_TECH_LEFS="$(VIEWS_SITE_LEFS)" VIEWS_LEF=$(VIEWS_DIR)/wallaby_tlb.lef VIEWS_MODEL=$< \
	  VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper.v VIEWS_PINS=$(VIEWS_WORK)/pins.tsv \
	  $(VIEWS_OPENROAD) scripts/views/macro.tcl > $(@D)/macro.$*.log 2>&1; \
	  s=$$?; $(call verdict,$(@D)/macro.$*.log,$$s)
	@touch $@

$(VIEWS_READ)/netlist.%.ok: $(VIEWS_WORK)/layout.done $(VIEWS_WORK)/sdc.done scripts/views/netlist.tcl scripts/views/common.tcl
	@mkdir -p $(@D)
	@VIEWS_LIBS="$(call corner_libs,TT)" VIEWS_NETLIST=$(VIEWS_DIR)/wallaby_tlb.v VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=$(VIEWS_DIR)/sdc/$*.sdc $(VIEWS_STA) scripts/views/netlist.tcl > $(@D)/netlist.$*.log 2>&1; \
	  s=$$?; if grep -E "not found|does nothing|names nothing|^Error" $(@D)/netlist.$*.log; then s=1; fi; \
	  $(call verdict,$(@D)/netlist.$*.log,$$s)
	@touch $@

$(VIEWS_READ)/physical.ok: $(VIEWS_WORK)/layout.done scripts/views/physical.tcl scripts/views/common.tcl
	@mkdir -p $(@D)
	@LAYOUT_LEFS="$(LAYOUT_LEFS)" VIEWS_LIBS="$(call corner_libs,TT)" VIEWS_PHYSICAL=$(VIEWS_DIR)/wallaby_tlb.physical.v \
	  VIEWS_NETLIST=$(VIEWS_DIR)/wallaby_tlb.v $(VIEWS_OPENROAD) scripts/views/physical.tcl > $(@D)/physical.log 2>&1; \
	  s=$$?; $(call verdict,$(@D)/physical.log,$$s)
	@touch $@

$(VIEWS_READ)/pins.ok: $(VIEWS_WORK)/layout.done $(VIEWS_MODELS) $(VIEWS_DIR)/wallaby_tlb.gds $(VIEWS_DIR)/wallaby_tlb.chains \
  $(VIEWS_CONFIG) scripts/views/pins.py
	@mkdir -p $(@D)
	@python3 scripts/views/pins.py --lef $(VIEWS_DIR)/wallaby_tlb.lef --libs $(VIEWS_MODELS) --netlist $(VIEWS_DIR)/wallaby_tlb.v \
	  --physical $(VIEWS_DIR)/wallaby_tlb.physical.v --spefs $(VIEWS_DIR)/wallaby_tlb.*.spef --gds $(VIEWS_DIR)/wallaby_tlb.gds \
	  --lyt $(KIT_DIR)/KLayout/asap7.lyt --chains $(VIEWS_DIR)/wallaby_tlb.chains --config $(VIEWS_CONFIG) \
	  > $(@D)/pins.log 2>&1; s=$$?; $(call verdict,$(@D)/pins.log,$$s)
	@touch $@

VIEWS_CHECKS = $(foreach case,$(VIEWS_CASES),$(VIEWS_READ)/macro.$(case).ok) \
  $(foreach mode,$(VIEWS_SDC_MODES),$(VIEWS_READ)/netlist.$(mode).ok) $(VIEWS_READ)/physical.ok $(VIEWS_READ)/pins.ok

$(VIEWS_DIR)/readback.txt: $(VIEWS_CHECKS)
	@for check in $(VIEWS_CHECKS); do \
	  echo "$$(basename $$check .ok): $$(grep -h -E "^PASS" $${check%.ok}.log)"; \
	done > $@
	@cat $@

# MODELS AGAINST THE BLOCK
# The worst slack of each port in the block's own netlist and in the model, as one instance of the wrapper
$(VIEWS_WORK)/timing/%.flat.tsv: $(VIEWS_WORK)/layout.done $(VIEWS_WORK)/sdc.done scripts/views/port_timing.tcl scripts/views/common.tcl
	mkdir -p $(@D)
	VIEWS_SIDE=flat VIEWS_MODE=$(call case_mode,$*) VIEWS_LIBS="$(call corner_libs,$(call case_corner,$*))" \
	  VIEWS_NETLIST=$(VIEWS_DIR)/wallaby_tlb.v VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_SDC=$(VIEWS_WORK)/$(call case_mode,$*).model.sdc \
	  VIEWS_TABLE=$@.part $(VIEWS_STA) scripts/views/port_timing.tcl > $(@D)/$*.flat.log 2>&1 || (tail -20 $(@D)/$*.flat.log; exit 1)
	mv $@.part $@

$(VIEWS_WORK)/timing/%.model.tsv: $(VIEWS_DIR)/wallaby_tlb.%.lib $(VIEWS_WORK)/wrapper.v scripts/views/port_timing.tcl scripts/views/common.tcl
	mkdir -p $(@D)
	VIEWS_SIDE=model VIEWS_MODE=$(call case_mode,$*) VIEWS_MODEL=$< VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper.v \
	  VIEWS_SDC=$(VIEWS_WORK)/$(call case_mode,$*).model.sdc VIEWS_TABLE=$@.part VIEWS_ARCS=$(@D)/$*.arcs.tsv \
	  $(VIEWS_STA) scripts/views/port_timing.tcl > $(@D)/$*.model.log 2>&1 || (tail -20 $(@D)/$*.model.log; exit 1)
	mv $@.part $@

VIEWS_TIMING = $(foreach case,$(VIEWS_CASES),$(VIEWS_WORK)/timing/$(case).flat.tsv $(VIEWS_WORK)/timing/$(case).model.tsv)

$(VIEWS_DIR)/timing_models.rst: $(VIEWS_TIMING) scripts/views/compare.py
	python3 scripts/views/compare.py $@.part $(VIEWS_WORK)/timing $(VIEWS_CASES) > $(VIEWS_WORK)/compare.log 2>&1; \
	  s=$$?; cat $(VIEWS_WORK)/compare.log; test $$s -eq 0
	mv $@.part $@

# MANIFEST
# Each view with the files it was made from, their hashes, the log of its session and the commit
VIEWS_FILES = $(VIEWS_DIR)/wallaby_tlb.gds $(VIEWS_DIR)/wallaby_tlb.chains $(VIEWS_MODELS) \
  $(foreach mode,func shift,$(VIEWS_WORK)/ir_$(mode).copied)

$(VIEWS_DIR)/manifest.json: $(VIEWS_DIR)/timing_models.rst $(VIEWS_DIR)/readback.txt $(VIEWS_FILES) scripts/views/manifest.py
	python3 scripts/views/manifest.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --db $(VIEWS_DB) --gds $(FINAL_GDS) \
	  --def $(FINAL_DEF) --chains $(CHAIN_FILE) --ir $(VIEWS_IR) --logs $(LAYOUT_WORK)/logs/asap7/wallaby_tlb \
	  --eco-log $(BACKEND_DIR)/eco.log

# The block's own timing is the long pole, so it is asked for first
.PHONY: views views-files
views-files: $(VIEWS_TIMING) $(VIEWS_DIR)/manifest.json

VIEWS_START = $(shell date +%s)
views:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files
	@cat $(VIEWS_DIR)/readback.txt
	@grep -h -E "worst difference" $(VIEWS_WORK)/compare.log
	@echo "views: $$(find $(VIEWS_DIR) -type f | wc -l) files in $(VIEWS_DIR), written and read back in $$(( $$(date +%s) - $(VIEWS_START) )) s"

# BAD VIEWS
# Each read-back is run once on a damaged copy of its view and must fail there, printing the given text
VIEWS_BAD = $(VIEWS_WORK)/bad

.PHONY: views-bad
views-bad:
	$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files
	@mkdir -p $(VIEWS_BAD)
	@echo "abstract without the pin scan_out[3]:"; \
	  python3 scripts/views/bad_views.py drop_pin $(VIEWS_DIR)/wallaby_tlb.lef $(VIEWS_BAD)/wallaby_tlb.lef "scan_out[3]"; \
	  python3 scripts/views/pins.py --lef $(VIEWS_BAD)/wallaby_tlb.lef --libs $(VIEWS_MODELS) --netlist $(VIEWS_DIR)/wallaby_tlb.v \
	    --physical $(VIEWS_DIR)/wallaby_tlb.physical.v --spefs $(VIEWS_DIR)/wallaby_tlb.*.spef --gds $(VIEWS_DIR)/wallaby_tlb.gds \
	    --lyt $(KIT_DIR)/KLayout/asap7.lyt --chains $(VIEWS_DIR)/wallaby_tlb.chains --config $(VIEWS_CONFIG) \
	    > $(VIEWS_BAD)/pins.log 2>&1; s=$$?; $(call expect_fail,$(VIEWS_BAD)/pins.log,$$s,MISS scan_out[3] is in netlist and not in the abstract)
	@echo "model with scan_en renamed:"; \
	  python3 scripts/views/bad_views.py rename_pin $(VIEWS_DIR)/wallaby_tlb.func.SS.lib $(VIEWS_BAD)/wallaby_tlb.func.SS.lib scan_en; \
	  $(VIEWS_ENV) VIEWS_TECH_LEFS="$(VIEWS_SITE_LEFS)" VIEWS_LEF=$(VIEWS_DIR)/wallaby_tlb.lef VIEWS_MODEL=$(VIEWS_BAD)/wallaby_tlb.func.SS.lib \
	    VIEWS_WRAPPER=$(VIEWS_WORK)/wrapper.v VIEWS_PINS=$(VIEWS_WORK)/pins.tsv \
	    $(VIEWS_OPENROAD) scripts/views/macro.tcl > $(VIEWS_BAD)/macro.log 2>&1; \
	  s=$$?; $(call expect_fail,$(VIEWS_BAD)/macro.log,$$s,MISS scan_en is a pin of the abstract and not of the model)
	@echo "parasitics without the net of scan_en:"; \
	  python3 scripts/views/bad_views.py drop_net $(VIEWS_SPEF) $(VIEWS_BAD)/wallaby_tlb.spef scan_en; \
	  VIEWS_LIBS="$(call corner_libs,TT)" VIEWS_NETLIST=$(VIEWS_DIR)/wallaby_tlb.v VIEWS_SPEF=$(VIEWS_BAD)/wallaby_tlb.spef \
	    VIEWS_SDC=$(VIEWS_DIR)/sdc/func.sdc $(VIEWS_STA) scripts/views/netlist.tcl > $(VIEWS_BAD)/netlist.log 2>&1; \
	  s=$$?; $(call expect_fail,$(VIEWS_BAD)/netlist.log,$$s,MISS the net of scan_en has)
	@echo "physical netlist without one flop:"; \
	  python3 scripts/views/bad_views.py drop_instance $(VIEWS_DIR)/wallaby_tlb.physical.v $(VIEWS_BAD)/wallaby_tlb.physical.v SDFHx1_ASAP7_75t_R; \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" VIEWS_LIBS="$(call corner_libs,TT)" VIEWS_PHYSICAL=$(VIEWS_BAD)/wallaby_tlb.physical.v \
	    VIEWS_NETLIST=$(VIEWS_DIR)/wallaby_tlb.v $(VIEWS_OPENROAD) scripts/views/physical.tcl > $(VIEWS_BAD)/physical.log 2>&1; \
	  s=$$?; $(call expect_fail,$(VIEWS_BAD)/physical.log,$$s,is not in the physical netlist)
	@echo "model that leaves one port untimed:"; \
	  rm -rf $(VIEWS_BAD)/timing; cp -r $(VIEWS_WORK)/timing $(VIEWS_BAD)/timing; \
	  python3 scripts/views/bad_views.py drop_row $(VIEWS_WORK)/timing/func.SS.model.tsv $(VIEWS_BAD)/timing/func.SS.model.tsv "l1_req_vpn[7]"; \
	  python3 scripts/views/compare.py $(VIEWS_BAD)/timing_models.rst $(VIEWS_BAD)/timing $(VIEWS_CASES) > $(VIEWS_BAD)/compare.log 2>&1; \
	  s=$$?; $(call expect_fail,$(VIEWS_BAD)/compare.log,$$s,MISS func.SS: the model leaves 2 port checks)
	@echo "IR maps missing:"; \
	  mkdir -p $(VIEWS_BAD)/ir/ir_func; \
	  $(MAKE) --no-print-directory $(VIEWS_WORK)/ir_func.stamp VIEWS_IR=$(VIEWS_BAD)/ir > $(VIEWS_BAD)/ir.log 2>&1; \
	  s=$$?; $(call expect_fail,$(VIEWS_BAD)/ir.log,$$s,FAIL: no $(VIEWS_BAD)/ir/ir_func/drop_map.csv)

# INTEGRATION FIGURES
# The figures of the integration notes, from the views already written and from a sign-off run's IR solution. The
# views are read and never remade, so make views must have run first.
INTEGRATION_SIGNOFF ?= build/signoff/wallaby_tlb
INTEGRATION_WORK     = $(VIEWS_WORK)/integration
INTEGRATION_VIEWS    = $(VIEWS_DIR)/wallaby_tlb.v $(VIEWS_SPEF) $(VIEWS_DIR)/sdc/func.sdc $(VIEWS_DIR)/wallaby_tlb.lef
INTEGRATION_IR       = $(INTEGRATION_SIGNOFF)/ir/VDD.current.csv $(INTEGRATION_SIGNOFF)/ir/VSS.current.csv
INTEGRATION_PITCH    = 50

$(INTEGRATION_WORK)/views.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(INTEGRATION_VIEWS); do \
	  test -s $$file || { echo "FAIL: cannot run: no $$file: run make views"; exit 1; }; \
	  test -f $@ && test ! $$file -nt $@ || touch $@; \
	done

$(INTEGRATION_WORK)/ir.stamp: FORCE
	@mkdir -p $(@D)
	@for file in $(INTEGRATION_IR); do \
	  test -s $$file || { echo "FAIL: cannot run: no $$file: give INTEGRATION_SIGNOFF a sign-off run with its IR check"; exit 1; }; \
	  test -f $@ && test ! $$file -nt $@ || touch $@; \
	done

# Clock arrival at each corner under the functional constraints, one session a corner
$(INTEGRATION_WORK)/insertion.%.log: $(INTEGRATION_WORK)/views.stamp scripts/views/insertion.tcl scripts/views/common.tcl
	@VIEWS_CORNER=$* VIEWS_LIBS="$(call corner_libs,$*)" VIEWS_NETLIST=$(VIEWS_DIR)/wallaby_tlb.v VIEWS_SPEF=$(VIEWS_SPEF) \
	  VIEWS_SDC=$(VIEWS_DIR)/sdc/func.sdc $(VIEWS_STA) scripts/views/insertion.tcl > $@.part 2>&1; \
	  s=$$?; if grep -E "^Error" $@.part; then s=1; fi; $(call verdict,$@.part,$$s) || { tail -5 $@.part; exit 1; }
	@mv $@.part $@

$(VIEWS_DIR)/insertion_delay.txt: $(foreach corner,$(VIEWS_CORNERS),$(INTEGRATION_WORK)/insertion.$(corner).log)
	@{ echo "corner clock pins kind count min_ps mean_ps max_ps earliest latest"; grep -h "^ARRIVAL" $^ | cut -d' ' -f2-; } > $@.part
	@mv $@.part $@

$(VIEWS_DIR)/pins_by_edge.txt: $(INTEGRATION_WORK)/views.stamp scripts/views/pins_by_edge.py
	@python3 scripts/views/pins_by_edge.py $(VIEWS_DIR)/wallaby_tlb.lef $@.part > $(INTEGRATION_WORK)/pins_by_edge.log 2>&1; \
	  s=$$?; $(call verdict,$(INTEGRATION_WORK)/pins_by_edge.log,$$s) || { cat $(INTEGRATION_WORK)/pins_by_edge.log; exit 1; }
	@mv $@.part $@

# Current per bump from the branch currents that leave each bump's feed points
$(VIEWS_DIR)/bump_current.txt: $(INTEGRATION_WORK)/views.stamp $(INTEGRATION_WORK)/ir.stamp $(VIEWS_CONFIG) \
  scripts/checks/power_sources.py scripts/views/bump_current.py
	@python3 scripts/checks/power_sources.py $(VIEWS_CONFIG) $(INTEGRATION_WORK)/sources.txt
	@python3 scripts/views/bump_current.py --sources $(INTEGRATION_WORK)/sources.txt --lef $(VIEWS_DIR)/wallaby_tlb.lef \
	  --currents $(foreach net,VDD VSS,$(net)=$(INTEGRATION_SIGNOFF)/ir/$(net).current.csv) --pitch $(INTEGRATION_PITCH) \
	  --output $@.part > $(INTEGRATION_WORK)/bump_current.log 2>&1; \
	  s=$$?; $(call verdict,$(INTEGRATION_WORK)/bump_current.log,$$s) || { cat $(INTEGRATION_WORK)/bump_current.log; exit 1; }
	@mv $@.part $@

INTEGRATION_FIGURES = $(VIEWS_DIR)/insertion_delay.txt $(VIEWS_DIR)/pins_by_edge.txt $(VIEWS_DIR)/bump_current.txt

.PHONY: integration-figures
integration-figures:
	$(MAKE) --no-print-directory -j 3 $(INTEGRATION_FIGURES)
	@cat $(INTEGRATION_FIGURES)

# The current per bump must fail without a sign-off IR solution and on a branch it cannot read
.PHONY: integration-figures-bad
integration-figures-bad:
	@mkdir -p $(VIEWS_BAD)/signoff/ir
	@echo "sign-off run without its IR check:"; \
	  rm -f $(VIEWS_BAD)/signoff/ir/*; \
	  $(MAKE) --no-print-directory $(VIEWS_DIR)/bump_current.txt INTEGRATION_SIGNOFF=$(VIEWS_BAD)/signoff > $(VIEWS_BAD)/bump_missing.log 2>&1; \
	  s=$$?; $(call expect_fail,$(VIEWS_BAD)/bump_missing.log,$$s,FAIL: cannot run: no $(VIEWS_BAD)/signoff/ir/VDD.current.csv)
	@echo "branch current that is not a number:"; \
	  python3 scripts/checks/power_sources.py $(VIEWS_CONFIG) $(VIEWS_BAD)/sources.txt > /dev/null; \
	  printf 'Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\nM9,42.6000,84.7200,M8,42.7710,84.7290,nan?\n' \
	    > $(VIEWS_BAD)/signoff/ir/VDD.current.csv; \
	  python3 scripts/views/bump_current.py --sources $(VIEWS_BAD)/sources.txt --lef $(VIEWS_DIR)/wallaby_tlb.lef \
	    --currents VDD=$(VIEWS_BAD)/signoff/ir/VDD.current.csv --pitch $(INTEGRATION_PITCH) --output $(VIEWS_BAD)/bump_current.txt \
	    > $(VIEWS_BAD)/bump_unparsed.log 2>&1; \
	  s=$$?; $(call expect_fail,$(VIEWS_BAD)/bump_unparsed.log,$$s,FAIL: cannot run: unparsed line 2)
