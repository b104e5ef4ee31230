# TESTBENCH
BENCH_DIR     := build/bench
BENCH_FILES   := $(MACRO_MODELS) tb/wallaby_tlb_ref_pkg.sv tb/wallaby_tlb_tb.sv
BENCH_RUNS    := workload walks faults shootdown victim registers reset bist random
BENCH_PERIOD  := 1.111
BENCH_JOBS    ?= 4

.PHONY: bench bench-build bench-four-state bench-xcheck

$(BENCH_DIR)/Vwallaby_tlb_tb: $(RTL_FILES) $(BENCH_FILES) tb/wallaby_tlb_tb_cases.svh tb/bench.mk
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module wallaby_tlb_tb -Itb \
	  --Mdir $(BENCH_DIR)/obj -o ../Vwallaby_tlb_tb -j $(BENCH_JOBS) $(RTL_FILES) $(CELL_MODELS) $(BENCH_FILES) >$(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; false)

bench-build:
	@mkdir -p $(BENCH_DIR)
	@$(MAKE) --no-print-directory $(BENCH_DIR)/Vwallaby_tlb_tb
