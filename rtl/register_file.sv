// Core-side registers: context table, control, BIST, fault record and counters, behind the AHB crossing.
module register_file
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    core_open,
  // CROSSING FROM THE AHB SLAVE
  input  logic                    reg_req,        // fabric flop, synchronized here
  input  logic [11:0]             reg_addr,       // stable while reg_req is high
  input  logic                    reg_write,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,      // stable while reg_ack is high
  output logic                    reg_error,
  // CONTEXT LOOKUP
  input  logic [15:0]             ctx_asid,
  output logic                    ctx_hit,
  output logic [35:0]             ctx_root,
  // CONTROL
  output logic [7:0]              pressure_threshold,
  output logic [3:0]              promote_threshold,
  output logic [3:0]              halving_shift,
  output logic                    bist_start,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [9:0]              bist_fail,
  input  logic                    shootdown_busy,
  input  logic                    walks_active,
  // EVENTS
  input  logic [EVENTS-1:0]       events,
  input  logic                    fault_valid,
  input  logic [3:0]              fault_cause,
  input  logic [2:0]              fault_level,
  input  logic [15:0]             fault_asid,
  input  logic [35:0]             fault_vpn
);
endmodule
