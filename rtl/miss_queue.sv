// Miss queue: 16 requests waiting for walks, coalesced on the page and on the 2 MB region.
module miss_queue
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  output logic [4:0]              free_count,     // registered
  // ALLOCATION FROM CYCLE 3
  input  logic [1:0]              s3_valid,
  input  lookup_key_t [1:0]       s3_key,
  input  logic [1:0]              s3_hit,
  input  logic [1:0]              s3_vb_hit,
  input  logic [1:0]              s3_walk_hit,
  input  logic [1:0][35:0]        s3_walk_ppn,
  // WORK FOR THE WALKER
  output logic                    issue_valid,
  output logic [3:0]              issue_id,
  output logic [15:0]             issue_asid,
  output logic [35:0]             issue_vpn,
  output logic                    issue_bank,
  output logic                    issue_start_valid,
  output logic [35:0]             issue_start_ppn,  // level-1 table
  input  logic                    issue_take,
  // WALK PROGRESS
  input  logic                    level2_valid,
  input  logic [3:0]              level2_id,
  input  logic                    level2_leaf,
  input  logic [35:0]             level2_ppn,
  input  logic                    done_valid,
  input  logic [3:0]              done_id,
  input  logic [35:0]             done_ppn,       // leaf PPN (2 MB: the page's base)
  input  perm_t                   done_perm,
  input  logic                    done_page_2m,
  input  logic                    done_fault,
  input  logic                    done_fill,      // a bank fill follows, and its retire ends the hold
  input  logic [1:0]              fill_retire,
  input  logic [1:0][3:0]         fill_retire_id,
  // ANSWERS
  output logic                    rsp_valid,
  output logic [1:0]              rsp_port,
  output response_t               rsp,
  // SHOOTDOWN
  input  shootdown_scope_t        sd_scope,
  input  logic                    inval_pulse,
  output logic                    busy
);
endmodule
