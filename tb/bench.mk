# TESTBENCH
# Every run of design.json in Verilator, and a four-state run of the simulator named in tools/tools.mk.
BENCH_DIR    := build/bench
BENCH_FILES  := $(MACRO_MODELS) tb/wallaby_tlb_ref_pkg.sv tb/wallaby_tlb_tb.sv
BENCH_PERIOD := 1.111
BENCH_JOBS   ?= 4
BENCH_RUNS   := test=workload test=walks test=faults test=shootdown test=victim test=registers test=reset test=bist \
  test=bist,stuck_ram=wallaby_tlb_tb.dut.g_bank[1].u_bank.g_way[2].u_way_ram.u_macro \
  test=bist,stuck_ram=wallaby_tlb_tb.dut.u_walk_cache.u_ram.u_macro test=random,seed=1 test=random,seed=2

# runs outside design.json, each taken at every seed below
BENCH_EXTRA_RUNS  := test=walk_type_traffic test=victim_churn
BENCH_EXTRA_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: bench bench-build bench-extra bench-four-state bench-worst-bad bench-lingering-bad

# $(call bench_compile,folder,RTL files): the bench binary folder/Vwallaby_tlb_tb
define bench_compile
mkdir -p $(1)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module wallaby_tlb_tb -Itb \
  --Mdir $(1)/obj -o ../Vwallaby_tlb_tb -j $(BENCH_JOBS) $(2) $(CELL_MODELS) $(BENCH_FILES) \
  > $(1)/build.log 2>&1 || (tail -40 $(1)/build.log; false)
endef

$(BENCH_DIR)/Vwallaby_tlb_tb: $(RTL_FILES) $(BENCH_FILES) tb/wallaby_tlb_tb_cases.svh tb/bench.mk
	$(call bench_compile,$(BENCH_DIR),$(RTL_FILES))

bench-build: $(BENCH_DIR)/Vwallaby_tlb_tb

# a run passes when its last line is BENCH PASS
bench: $(BENCH_DIR)/Vwallaby_tlb_tb
	@set -f; passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/run.$$run.log; \
	  $(BENCH_DIR)/Vwallaby_tlb_tb $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
	  if [ "$$(grep -v '^- ' "$$log" | tail -1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); echo "PASS $$run"; \
	  else failed=$$((failed + 1)); echo "FAIL $$run"; grep -E 'ERROR|CASE .*FAIL|watchdog' "$$log" | head -5; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed = 0

bench-extra: $(BENCH_DIR)/Vwallaby_tlb_tb
	@passed=0; failed=0; \
	for run in $(BENCH_EXTRA_RUNS); do for seed in $(BENCH_EXTRA_SEEDS); do \
	  log=$(BENCH_DIR)/run.$$run,seed=$$seed.log; \
	  $(BENCH_DIR)/Vwallaby_tlb_tb +$$run +seed=$$seed +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
	  if [ "$$(grep -v '^- ' "$$log" | tail -1)" = "BENCH PASS" ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$run,seed=$$seed"; grep -E 'ERROR|watchdog' "$$log" | head -3; fi; \
	done; done; \
	echo "$$passed passed, $$failed failed"; test $$failed = 0

# Four states from an unknown start: no control output may be unknown once reset has acted.
$(BENCH_DIR)/four_state.f: $(RTL_FILES) $(BENCH_FILES) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	echo "+incdir+tb" > $@
	for file in $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES); do echo $$file >> $@; done

bench-four-state: $(BENCH_DIR)/four_state.f
	$(SIM_FOUR_STATE) -f $(BENCH_DIR)/four_state.f --top wallaby_tlb_tb +test=power_on +period_ns=$(BENCH_PERIOD) \
	  > $(BENCH_DIR)/four_state.log 2>&1 || true
	@grep -E 'ERROR|CASE' $(BENCH_DIR)/four_state.log || true
	@test "$$(grep -v '^- ' $(BENCH_DIR)/four_state.log | grep -v 'warning' | tail -1)" = "BENCH PASS"

# The worst window's checks must refuse four misses per port, which stall the ports, and one, which leaves walker
# threads idle.
bench-worst-bad: $(BENCH_DIR)/Vwallaby_tlb_tb
	@for limit in 4 1; do \
	  log=$(BENCH_DIR)/worst_bad.$$limit.log; \
	  $(BENCH_DIR)/Vwallaby_tlb_tb +test=workload +worst_miss_limit=$$limit +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  grep "ERROR (workload worst window)" $$log; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH FAIL" ] && grep -q "ERROR (workload worst window)" $$log; then \
	    echo "at most $$limit misses per port: seen to fail"; \
	  else echo "at most $$limit misses per port: the bad window passed"; exit 1; fi; \
	done

# The case "followers answered after their leader's hold" of test=walks must fail on a copy of the RTL whose miss
# queue ends a leader's lingering at once, which frees the leader's entry at the end of its hold while answered
# followers still read its result. The copy must differ from the RTL in that one line.
BENCH_BAD_DIR := build/bench_lingering_bad
LINGER_LINE   := if (lingering_q[i] \&\& !followers_left[i]) begin
LINGER_BAD    := if (!(lingering_q[i] \&\& !followers_left[i])) begin

bench-lingering-bad: $(RTL_FILES) $(BENCH_FILES) tb/wallaby_tlb_tb_cases.svh tb/bench.mk
	rm -rf $(BENCH_BAD_DIR)
	mkdir -p $(BENCH_BAD_DIR)/rtl
	cp $(RTL_FILES) $(BENCH_BAD_DIR)/rtl/
	sed -i 's/$(subst [,\[,$(subst ],\],$(LINGER_LINE)))/$(LINGER_BAD)/' $(BENCH_BAD_DIR)/rtl/miss_queue.sv
	@changed=$$(diff rtl/miss_queue.sv $(BENCH_BAD_DIR)/rtl/miss_queue.sv | grep -c '^>'); \
	if [ "$$changed" != 1 ]; then echo "the miss queue copy differs in $$changed lines, not 1"; exit 1; fi
	$(call bench_compile,$(BENCH_BAD_DIR),$(addprefix $(BENCH_BAD_DIR)/,$(RTL_FILES)))
	@log=$(BENCH_BAD_DIR)/run.log; \
	$(BENCH_BAD_DIR)/Vwallaby_tlb_tb +test=walks +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	grep -m 3 "ERROR (followers answered after their leader's hold)" $$log; \
	if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH FAIL" ] && \
	   grep -q "ERROR (followers answered after their leader's hold)" $$log; then \
	  echo "leader freed at the end of its hold: seen to fail"; \
	else echo "leader freed at the end of its hold: the case passed"; exit 1; fi
