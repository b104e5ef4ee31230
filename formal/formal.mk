# FORMAL
# Survivor 10 of the mutation run resets bank 0's round-robin mask to entry 0. The miter proves both copies of the
# front end answer alike from reset on, and the same miter with the mask reset to entry 1 must fail.
FORMAL_DIR = build/formal

$(FORMAL_DIR)/%/request_frontend_mutant.sv: rtl/request_frontend.sv
	mkdir -p $(@D)
	sed -e 's/^module request_frontend/module request_frontend_mutant/' \
	  -e "s/above_last <= '0;/above_last <= 16'h$(if $(filter survivor,$*),0001,0002);/" $< > $@
	grep -q "above_last <= 16'h" $@

# The miter's inputs are the front end's own, comments and the last comma dropped
$(FORMAL_DIR)/frontend_inputs.svh: rtl/request_frontend.sv
	mkdir -p $(@D)
	sed -n '/^module request_frontend/,/^);/{/^ *input /p}' $< | sed -e 's|//.*||' -e 's/[ ,]*$$//' -e '$$!s/$$/,/' > $@
	grep -q "input" $@

# The job names the mutant copies by the build folder, which CI moves
$(FORMAL_DIR)/frontend_reset.sby: formal/frontend_reset.sby
	mkdir -p $(@D)
	sed -e 's|@FORMAL_DIR@|$(FORMAL_DIR)|' $< > $@

.PHONY: formal
formal: $(FORMAL_DIR)/frontend_reset.sby $(FORMAL_DIR)/frontend_inputs.svh \
  $(FORMAL_DIR)/survivor/request_frontend_mutant.sv $(FORMAL_DIR)/wider/request_frontend_mutant.sv
	timeout 1200 sby -f -d $(FORMAL_DIR)/frontend_reset_survivor $(FORMAL_DIR)/frontend_reset.sby survivor \
	  > $(FORMAL_DIR)/survivor.log 2>&1; tail -1 $(FORMAL_DIR)/survivor.log; grep -q "DONE (PASS" $(FORMAL_DIR)/survivor.log
	timeout 1200 sby -f -d $(FORMAL_DIR)/frontend_reset_wider $(FORMAL_DIR)/frontend_reset.sby wider \
	  > $(FORMAL_DIR)/wider.log 2>&1; tail -1 $(FORMAL_DIR)/wider.log; grep -q "DONE (FAIL" $(FORMAL_DIR)/wider.log
	@echo "survivor 10 proved equivalent; the wider change is seen to fail"
