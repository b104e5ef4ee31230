// Skid buffers of the four L1 request ports and the crossbar onto the two banks.
module request_frontend
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [3:0]              l1_req_valid,
  output logic [3:0]              l1_req_ready,
  input  logic [143:0]            l1_req_vpn,
  input  logic [63:0]             l1_req_asid,
  input  logic [23:0]             l1_req_tag,
  input  logic                    ports_open,     // registered: not in reset, sweep or BIST
  input  shootdown_scope_t        sd_scope,       // registered: requests in scope wait
  input  logic [3:0]              rsp_pop,        // an answer left port p
  input  logic [4:0]              mq_free,        // registered free miss-queue entries
  input  logic                    vb_admit,       // registered: victim-buffer reads have room
  input  logic [1:0]              lookup_slot,    // registered: bank b takes a lookup this cycle
  output logic [1:0]              lookup_valid,   // cycle 1, one per bank
  output lookup_key_t [1:0]       lookup_key,
  output logic                    busy
);
endmodule
