// Walk cache: 32 upper-level entries, longest match first, with the level-2 pressure monitor.
module walk_cache
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  // LOOKUP
  input  logic                    lookup_valid,
  input  logic [15:0]             lookup_asid,
  input  logic [35:0]             lookup_vpn,
  output logic                    result_valid,   // the cycle after lookup_valid
  output logic [2:0]              result_level,   // level of the table pointed to, 0 on a miss
  output logic [35:0]             result_ppn,
  // FILL
  input  logic                    fill_valid,
  input  logic [2:0]              fill_level,     // level of the PTE that held the pointer (4, 3 or 2)
  input  logic [15:0]             fill_asid,
  input  logic [35:0]             fill_vpn,
  input  logic [35:0]             fill_ppn,
  // LEVEL-2 VICTIMS TO THE BANKS
  output logic [1:0]              victim_valid,
  input  logic [1:0]              victim_ready,
  output fill_t [1:0]             victim_fill,
  // PRESSURE
  input  logic [7:0]              pressure_threshold,
  output logic                    protect_walk,
  // SHOOTDOWN
  input  shootdown_scope_t        sd_scope,
  input  logic                    inval_pulse,
  input  logic                    clear,
  // BIST
  input  logic                    bist_active,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [4:0]              bist_addr,
  input  logic [45:0]             bist_wdata,
  output logic [45:0]             bist_rdata,
  output logic                    busy
);
endmodule
