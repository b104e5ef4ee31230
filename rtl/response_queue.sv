// Per-port answer queues onto the four L1 response channels.
module response_queue
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [1:0]              bank_valid,
  input  logic [1:0][1:0]         bank_port,
  input  response_t [1:0]         bank_rsp,
  input  logic                    vb_valid,
  input  logic [1:0]              vb_port,
  input  response_t               vb_rsp,
  input  logic                    mq_valid,
  input  logic [1:0]              mq_port,
  input  response_t               mq_rsp,
  output logic [3:0]              l1_rsp_valid,
  input  logic [3:0]              l1_rsp_ready,
  output logic [23:0]             l1_rsp_tag,
  output logic [143:0]            l1_rsp_ppn,
  output logic [15:0]             l1_rsp_perm,
  output logic [3:0]              l1_rsp_page_2m,
  output logic [3:0]              l1_rsp_fault,
  output logic [3:0]              pop,
  output logic [3:0][2:0]         occupancy
);
endmodule
