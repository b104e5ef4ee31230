// Victim buffer: bank victims with hotness counters, two CAM lookups a cycle and promotion back to the banks.
module victim_buffer
  import wallaby_tlb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  // ADMISSION
  input  logic [1:0]              lookup_issue,   // cycle-1 lookups
  output logic                    admit,          // registered
  // CAM IN CYCLE 2
  input  logic [1:0]              s2_valid,
  input  lookup_key_t [1:0]       s2_key,
  // CYCLE 3
  input  logic [1:0]              s3_bank_hit,
  output logic [1:0]              s3_vb_hit,
  // ANSWERS
  output logic                    rsp_valid,
  output logic [1:0]              rsp_port,
  output response_t               rsp,
  // VICTIMS FROM THE BANKS
  input  logic [1:0]              victim_valid,
  input  way_row_t [1:0]          victim_row,
  // PROMOTION
  output logic [1:0]              promote_valid,
  input  logic [1:0]              promote_ready,
  output fill_t [1:0]             promote_fill,
  // SHOOTDOWN
  input  shootdown_scope_t        sd_scope,
  input  logic                    inval_pulse,
  // CONTROL
  input  logic [3:0]              promote_threshold,
  input  logic [3:0]              halving_shift,
  input  logic                    clear,
  output logic                    hit_event,
  output logic                    promote_event,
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
