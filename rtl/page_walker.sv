// Page-table walker: eight threads on one AXI4 read port.
module page_walker
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    power_on,       // both resets: clears the outstanding-read flags
  input  logic                    core_open,      // not in reset or sweep
  // WORK FROM THE MISS QUEUE
  input  logic                    issue_valid,
  input  logic [3:0]              issue_id,
  input  logic [15:0]             issue_asid,
  input  logic [35:0]             issue_vpn,
  input  logic                    issue_bank,
  input  logic                    issue_start_valid,
  input  logic [35:0]             issue_start_ppn,
  output logic                    issue_take,
  // CONTEXT TABLE
  output logic [15:0]             ctx_asid,
  input  logic                    ctx_hit,
  input  logic [35:0]             ctx_root,
  // WALK CACHE
  output logic                    wc_lookup_valid,
  output logic [15:0]             wc_lookup_asid,
  output logic [35:0]             wc_lookup_vpn,
  input  logic                    wc_result_valid,
  input  logic [2:0]              wc_result_level,
  input  logic [35:0]             wc_result_ppn,
  output logic                    wc_fill_valid,
  output logic [2:0]              wc_fill_level,
  output logic [15:0]             wc_fill_asid,
  output logic [35:0]             wc_fill_vpn,
  output logic [35:0]             wc_fill_ppn,
  // AXI4 READ
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [2:0]              axi_arid,
  output logic [47:0]             axi_araddr,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [2:0]              axi_rid,
  input  logic [63:0]             axi_rdata,
  input  logic [1:0]              axi_rresp,
  // PROGRESS TO THE MISS QUEUE
  output logic                    level2_valid,
  output logic [3:0]              level2_id,
  output logic                    level2_leaf,
  output logic [35:0]             level2_ppn,
  output logic                    done_valid,
  output logic [3:0]              done_id,
  output logic [35:0]             done_ppn,
  output perm_t                   done_perm,
  output logic                    done_page_2m,
  output logic                    done_fault,
  output logic                    done_fill,
  // FILLS INTO THE BANKS
  output logic [1:0]              fill_valid,
  input  logic [1:0]              fill_ready,
  output fill_t [1:0]             fill,
  // SHOOTDOWN FENCE
  input  shootdown_scope_t        sd_scope,
  input  logic                    fence_pulse,
  output logic                    fenced_busy,
  // EVENTS
  output logic                    walk_event,
  output logic                    fault_event,
  output logic [3:0]              fault_cause,
  output logic [2:0]              fault_level,
  output logic [15:0]             fault_asid,
  output logic [35:0]             fault_vpn,
  output logic                    busy
);
endmodule
