// One bank of the L2 TLB: four way macros, the lookup pipeline, fills, invalidation and SRRIP state.
module tlb_bank
  import wallaby_tlb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  // LOOKUP (cycle 1)
  output logic                    lookup_slot,    // registered: the next cycle's slot is free for a lookup
  input  logic                    lookup_valid,
  input  lookup_key_t             lookup_key,
  // KEY IN CYCLE 2
  output logic                    s2_valid,
  output lookup_key_t             s2_key,
  // RESULT IN CYCLE 3
  output logic                    s3_valid,
  output lookup_key_t             s3_key,
  output logic                    s3_hit,
  output response_t               s3_response,
  output logic                    s3_walk_hit,
  output logic [35:0]             s3_walk_ppn,
  output logic                    s3_parity_error,
  // FILLS
  input  logic                    fill_walk_valid,
  output logic                    fill_walk_ready,
  input  fill_t                   fill_walk,
  input  logic                    fill_promote_valid,
  output logic                    fill_promote_ready,
  input  fill_t                   fill_promote,
  input  logic                    fill_victim_valid,
  output logic                    fill_victim_ready,
  input  fill_t                   fill_victim,
  output logic                    fill_retire,
  output logic [3:0]              fill_retire_id,
  // VICTIMS TO THE VICTIM BUFFER
  output logic                    victim_valid,
  output way_row_t                victim_row,
  // SHOOTDOWN
  input  shootdown_scope_t        sd_scope,
  input  logic                    inval_start,
  output logic                    inval_busy,
  input  logic                    protect_walk,
  // CLEAR AFTER RESET AND BIST
  input  logic                    clear_start,
  output logic                    clear_busy,
  // BIST
  input  logic                    bist_active,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic [127:0]            bist_wdata,
  output logic [3:0][127:0]       bist_rdata,
  output logic                    busy
);
endmodule
