// Shootdown port: holds requests in scope, invalidates every store, fences walks and drains answers.
module shootdown_unit
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    ports_open,
  input  logic                    shootdown_valid,
  output logic                    shootdown_ready,
  input  logic [1:0]              shootdown_scope,
  input  logic [15:0]             shootdown_asid,
  input  logic [35:0]             shootdown_vpn,
  output shootdown_scope_t        sd_scope,       // registered
  output logic                    inval_pulse,
  input  logic [1:0]              bank_inval_busy,
  input  logic                    walker_fenced_busy,
  input  logic [3:0][2:0]         rsp_occupancy,
  input  logic [3:0]              rsp_pop,
  output logic                    shootdown_event,
  output logic                    busy
);
endmodule
