{
  "top": "wallaby_tlb",
  "files": [
    "rtl/wallaby_tlb_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank_rrpv_array.sv",
    "rtl/bank_victim_choice.sv",
    "rtl/bank_way_compare.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/memory_bist.sv",
    "rtl/miss_queue.sv",
    "rtl/page_walker.sv",
    "rtl/register_file.sv",
    "rtl/request_frontend.sv",
    "rtl/reset_sync.sv",
    "rtl/response_queue.sv",
    "rtl/shootdown_unit.sv",
    "rtl/small_ram.sv",
    "rtl/sync_cell.sv",
    "rtl/tlb_bank.sv",
    "rtl/vb_min_select.sv",
    "rtl/vb_priority_fold.sv",
    "rtl/victim_buffer.sv",
    "rtl/walk_cache.sv",
    "rtl/way_ram.sv",
    "rtl/wallaby_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wallaby_tlb_tb",
    "files": ["tb/wallaby_tlb_ref_pkg.sv", "tb/wallaby_tlb_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=faults",
      "+test=shootdown",
      "+test=victim",
      "+test=registers",
      "+test=reset",
      "+test=bist",
      "+test=bist +stuck_ram=wallaby_tlb_tb.dut.g_bank[1].u_bank.g_way[2].u_way_ram.u_macro",
      "+test=bist +stuck_ram=wallaby_tlb_tb.dut.u_walk_cache.u_ram.u_macro",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wallaby_tlb_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
