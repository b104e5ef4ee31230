{
  "top": "wallaby_tlb",
  "files": [
    "rtl/wallaby_tlb_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/way_ram.sv",
    "rtl/small_ram.sv",
    "rtl/request_frontend.sv",
    "rtl/tlb_bank.sv",
    "rtl/victim_buffer.sv",
    "rtl/walk_cache.sv",
    "rtl/miss_queue.sv",
    "rtl/page_walker.sv",
    "rtl/response_queue.sv",
    "rtl/shootdown_unit.sv",
    "rtl/register_file.sv",
    "rtl/ahb_slave.sv",
    "rtl/memory_bist.sv",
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
    "files": [
      "tb/wallaby_tlb_ref_pkg.sv",
      "tb/wallaby_tlb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload"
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
