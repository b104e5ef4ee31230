// Shared L2 TLB and page-walk unit of one GPU compute cluster.
module wallaby_tlb
  import wallaby_tlb_pkg::*;
#(
  parameter int VB_DEPTH = 16
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  // L1 REQUESTS
  input  logic [3:0]   l1_req_valid,
  output logic [3:0]   l1_req_ready,
  input  logic [143:0] l1_req_vpn,
  input  logic [63:0]  l1_req_asid,
  input  logic [23:0]  l1_req_tag,
  // L1 RESPONSES
  output logic [3:0]   l1_rsp_valid,
  input  logic [3:0]   l1_rsp_ready,
  output logic [23:0]  l1_rsp_tag,
  output logic [143:0] l1_rsp_ppn,
  output logic [15:0]  l1_rsp_perm,
  output logic [3:0]   l1_rsp_page_2m,
  output logic [3:0]   l1_rsp_fault,
  // AXI4 READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [2:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [2:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  // SHOOTDOWN
  input  logic         shootdown_valid,
  output logic         shootdown_ready,
  input  logic [1:0]   shootdown_scope,
  input  logic [15:0]  shootdown_asid,
  input  logic [35:0]  shootdown_vpn,
  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // CLOCK ROOTS
  logic [3:0] clk_phase;
  logic [3:0] scan_clk;
  logic       clk_fabric_root;

  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  for (genvar phase = 0; phase < 4; phase++) begin : g_root
    clock_mux u_root (
      .clk_func  (clk_core),
      .clk_shift (scan_clk[phase]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .clk_out   (clk_phase[phase])
    );
  end

  clock_mux u_fabric_root (
    .clk_func  (clk_fabric),
    .clk_shift (scan_clk0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_out   (clk_fabric_root)
  );

  // RESETS
  logic core_reset;
  logic fabric_reset;
  logic fabric_reset_core;
  logic power_on;

  reset_sync u_core_reset (
    .clk   (clk_phase[0]),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  reset_sync u_fabric_reset (
    .clk   (clk_fabric_root),
    .rst_n (fabric_rst_n),
    .reset (fabric_reset)
  );

  reset_sync u_fabric_reset_core (
    .clk   (clk_phase[0]),
    .rst_n (fabric_rst_n),
    .reset (fabric_reset_core)
  );

  // Both resets together are the power-on reset
  assign power_on = core_reset & fabric_reset_core;

  // SIGNALS BETWEEN UNITS
  logic                    ports_open;
  logic                    core_open;
  shootdown_scope_t        sd_scope;
  logic                    sd_inval;
  logic                    sd_busy;
  logic                    sd_event;
  logic [3:0]              rsp_pop;
  logic [3:0][2:0]         rsp_occupancy;
  logic [4:0]              mq_free;
  logic                    vb_admit;
  logic [1:0]              lookup_slot;
  logic [1:0]              lookup_valid;
  lookup_key_t [1:0]       lookup_key;
  logic                    frontend_busy;

  logic [1:0]              s2_valid;
  lookup_key_t [1:0]       s2_key;
  logic [1:0]              s3_valid;
  lookup_key_t [1:0]       s3_key;
  logic [1:0]              s3_hit;
  response_t [1:0]         s3_response;
  logic [1:0]              s3_walk_hit;
  logic [1:0][35:0]        s3_walk_ppn;
  logic [1:0]              s3_parity_error;
  logic [1:0]              s3_vb_hit;
  logic [1:0][1:0]         s3_port;

  logic [1:0]              walker_fill_valid;
  logic [1:0]              walker_fill_ready;
  fill_t [1:0]             walker_fill;
  logic [1:0]              promote_valid;
  logic [1:0]              promote_ready;
  fill_t [1:0]             promote_fill;
  logic [1:0]              wc_victim_valid;
  logic [1:0]              wc_victim_ready;
  fill_t [1:0]             wc_victim_fill;
  logic [1:0]              fill_retire;
  logic [1:0][3:0]         fill_retire_id;
  logic [1:0]              victim_valid;
  way_row_t [1:0]          victim_row;
  logic [1:0]              bank_inval_busy;
  logic [1:0]              bank_clear_busy;
  logic [1:0]              bank_busy;
  logic                    protect_walk;

  logic                    vb_rsp_valid;
  logic [1:0]              vb_rsp_port;
  response_t               vb_rsp;
  logic                    vb_hit_event;
  logic                    vb_promote_event;
  logic                    vb_busy;

  logic                    wc_lookup_valid;
  logic [15:0]             wc_lookup_asid;
  logic [35:0]             wc_lookup_vpn;
  logic                    wc_result_valid;
  logic [2:0]              wc_result_level;
  logic [35:0]             wc_result_ppn;
  logic                    wc_fill_valid;
  logic [2:0]              wc_fill_level;
  logic [15:0]             wc_fill_asid;
  logic [35:0]             wc_fill_vpn;
  logic [35:0]             wc_fill_ppn;
  logic                    wc_busy;

  logic                    issue_valid;
  logic [3:0]              issue_id;
  logic [15:0]             issue_asid;
  logic [35:0]             issue_vpn;
  logic                    issue_bank;
  logic                    issue_start_valid;
  logic [35:0]             issue_start_ppn;
  logic                    issue_take;
  logic                    level2_valid;
  logic [3:0]              level2_id;
  logic                    level2_leaf;
  logic [35:0]             level2_ppn;
  logic                    done_valid;
  logic [3:0]              done_id;
  logic [35:0]             done_ppn;
  perm_t                   done_perm;
  logic                    done_page_2m;
  logic                    done_fault;
  logic                    done_fill;
  logic                    mq_rsp_valid;
  logic [1:0]              mq_rsp_port;
  response_t               mq_rsp;
  logic                    mq_busy;

  logic [15:0]             ctx_asid;
  logic                    ctx_hit;
  logic [35:0]             ctx_root;
  logic                    walker_fenced_busy;
  logic                    walk_event;
  logic                    fault_event;
  logic [3:0]              fault_cause;
  logic [2:0]              fault_level;
  logic [15:0]             fault_asid;
  logic [35:0]             fault_vpn;
  logic                    walker_busy;

  logic                    reg_req;
  logic [11:0]             reg_addr;
  logic                    reg_write;
  logic [31:0]             reg_wdata;
  logic                    reg_ack;
  logic [31:0]             reg_rdata;
  logic                    reg_error;
  logic [7:0]              pressure_threshold;
  logic [3:0]              promote_threshold;
  logic [3:0]              halving_shift;
  logic [EVENTS-1:0]       events;
  logic [EVENTS-1:0]       events_second;

  logic                    bist_start;
  logic                    bist_busy;
  logic                    bist_done;
  logic [9:0]              bist_fail;
  logic                    bist_close;
  logic                    bist_active;
  logic                    bist_ce;
  logic                    bist_small_ce;
  logic                    bist_we;
  logic [7:0]              bist_addr;
  logic                    bist_data;
  logic [1:0][3:0][127:0]  way_rdata;
  logic [1:0][45:0]        small_rdata;
  logic                    bist_clear;
  logic                    drained;

  // PORT STATE
  // The core opens once the clear after reset ends; BIST's own clear leaves it open
  logic core_open_next;

  assign core_open_next = core_open | ~|bank_clear_busy;

  always_ff @(posedge clk_phase[0]) begin
    if (core_reset) begin
      core_open  <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      core_open  <= core_open_next;
      ports_open <= core_open_next & ~bist_close;
    end
  end

  assign drained = ~frontend_busy & ~|bank_busy & ~vb_busy & ~wc_busy & ~mq_busy & ~walker_busy & ~sd_busy;

  // ROOT CLOCK GATES
  // Enables come only from registers, because an input cannot reach the centre in the same cycle
  logic core_active;
  logic answer_active;
  logic control_active;
  logic control_enable;
  logic wake;
  logic answer_wake;
  logic control_wake;
  logic request_seen;
  logic clk_bank0;
  logic clk_bank1;
  logic clk_lookup;
  logic clk_walk;
  logic clk_answer;
  logic clk_control;

  assign wake = core_reset | ~core_open | |l1_req_valid | frontend_busy | shootdown_valid | axi_rvalid
              | |bank_busy | vb_busy | wc_busy | mq_busy | walker_busy | sd_busy | bist_busy;

  // Answers are pushed only by the gated units, so the queues run while those run or an answer waits
  assign answer_wake = wake | |s3_hit | vb_rsp_valid | mq_rsp_valid | |rsp_occupancy;

  // Counter events come only from the gated units, and an access runs until the request and acknowledge fall
  assign control_wake = wake | request_seen | reg_ack;

  always_ff @(posedge clk_phase[0]) begin
    core_active   <= wake;
    answer_active <= answer_wake;
  end

  always_ff @(posedge clk_phase[3]) begin
    control_active <= control_wake;
  end

  // The request synchronizer stays on the root, and its output also opens the gate, so the access keeps its cycle
  sync_cell u_request_sync (
    .clk   (clk_phase[3]),
    .reset (core_reset),
    .d     (reg_req),
    .q     (request_seen)
  );

  assign control_enable = control_active | request_seen;

  clock_gate u_gate_bank0 (
    .clk         (clk_phase[0]),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clk   (clk_bank0)
  );

  clock_gate u_gate_bank1 (
    .clk         (clk_phase[1]),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clk   (clk_bank1)
  );

  clock_gate u_gate_lookup (
    .clk         (clk_phase[2]),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clk   (clk_lookup)
  );

  clock_gate u_gate_walk (
    .clk         (clk_phase[3]),
    .enable      (core_active),
    .test_enable (scan_en),
    .gated_clk   (clk_walk)
  );

  clock_gate u_gate_answer (
    .clk         (clk_phase[0]),
    .enable      (answer_active),
    .test_enable (scan_en),
    .gated_clk   (clk_answer)
  );

  clock_gate u_gate_control (
    .clk         (clk_phase[3]),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  // FRONT END (ungated: it captures the L1 ports)
  request_frontend u_frontend (
    .clk          (clk_phase[0]),
    .reset        (core_reset),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_vpn   (l1_req_vpn),
    .l1_req_asid  (l1_req_asid),
    .l1_req_tag   (l1_req_tag),
    .ports_open   (ports_open),
    .sd_scope     (sd_scope),
    .rsp_pop      (rsp_pop),
    .mq_free      (mq_free),
    .vb_admit     (vb_admit),
    .lookup_slot  (lookup_slot),
    .lookup_valid (lookup_valid),
    .lookup_key   (lookup_key),
    .busy         (frontend_busy)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tlb_bank #(
      .BANK (bank)
    ) u_bank (
      .clk                (bank == 0 ? clk_bank0 : clk_bank1),
      .reset              (core_reset),
      .lookup_slot        (lookup_slot[bank]),
      .lookup_valid       (lookup_valid[bank]),
      .lookup_key         (lookup_key[bank]),
      .s2_valid           (s2_valid[bank]),
      .s2_key             (s2_key[bank]),
      .s3_valid           (s3_valid[bank]),
      .s3_key             (s3_key[bank]),
      .s3_hit             (s3_hit[bank]),
      .s3_response        (s3_response[bank]),
      .s3_walk_hit        (s3_walk_hit[bank]),
      .s3_walk_ppn        (s3_walk_ppn[bank]),
      .s3_parity_error    (s3_parity_error[bank]),
      .fill_walk_valid    (walker_fill_valid[bank]),
      .fill_walk_ready    (walker_fill_ready[bank]),
      .fill_walk          (walker_fill[bank]),
      .fill_promote_valid (promote_valid[bank]),
      .fill_promote_ready (promote_ready[bank]),
      .fill_promote       (promote_fill[bank]),
      .fill_victim_valid  (wc_victim_valid[bank]),
      .fill_victim_ready  (wc_victim_ready[bank]),
      .fill_victim        (wc_victim_fill[bank]),
      .fill_retire        (fill_retire[bank]),
      .fill_retire_id     (fill_retire_id[bank]),
      .victim_valid       (victim_valid[bank]),
      .victim_row         (victim_row[bank]),
      .sd_scope           (sd_scope),
      .inval_start        (sd_inval),
      .inval_busy         (bank_inval_busy[bank]),
      .protect_walk       (protect_walk),
      .clear_start        (bist_clear),
      .clear_busy         (bank_clear_busy[bank]),
      .bist_active        (bist_active),
      .bist_ce            (bist_ce),
      .bist_we            (bist_we),
      .bist_addr          (bist_addr),
      .bist_wdata         ({128{bist_data}}),
      .bist_rdata         (way_rdata[bank]),
      .busy               (bank_busy[bank])
    );

    assign s3_port[bank] = s3_key[bank].port;
  end

  // VICTIM BUFFER
  victim_buffer #(
    .DEPTH (VB_DEPTH)
  ) u_victim_buffer (
    .clk               (clk_lookup),
    .reset             (core_reset),
    .lookup_issue      (lookup_valid),
    .admit             (vb_admit),
    .s2_valid          (s2_valid),
    .s2_key            (s2_key),
    .s3_bank_hit       (s3_hit),
    .s3_vb_hit         (s3_vb_hit),
    .rsp_valid         (vb_rsp_valid),
    .rsp_port          (vb_rsp_port),
    .rsp               (vb_rsp),
    .victim_valid      (victim_valid),
    .victim_row        (victim_row),
    .promote_valid     (promote_valid),
    .promote_ready     (promote_ready),
    .promote_fill      (promote_fill),
    .sd_scope          (sd_scope),
    .inval_pulse       (sd_inval),
    .promote_threshold (promote_threshold),
    .halving_shift     (halving_shift),
    .clear             (bist_clear),
    .hit_event         (vb_hit_event),
    .promote_event     (vb_promote_event),
    .bist_active       (bist_active),
    .bist_ce           (bist_small_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr[4:0]),
    .bist_wdata        ({46{bist_data}}),
    .bist_rdata        (small_rdata[0]),
    .busy              (vb_busy)
  );

  // WALK CACHE
  walk_cache u_walk_cache (
    .clk                (clk_lookup),
    .reset              (core_reset),
    .lookup_valid       (wc_lookup_valid),
    .lookup_asid        (wc_lookup_asid),
    .lookup_vpn         (wc_lookup_vpn),
    .result_valid       (wc_result_valid),
    .result_level       (wc_result_level),
    .result_ppn         (wc_result_ppn),
    .fill_valid         (wc_fill_valid),
    .fill_level         (wc_fill_level),
    .fill_asid          (wc_fill_asid),
    .fill_vpn           (wc_fill_vpn),
    .fill_ppn           (wc_fill_ppn),
    .victim_valid       (wc_victim_valid),
    .victim_ready       (wc_victim_ready),
    .victim_fill        (wc_victim_fill),
    .pressure_threshold (pressure_threshold),
    .protect_walk       (protect_walk),
    .sd_scope           (sd_scope),
    .inval_pulse        (sd_inval),
    .clear              (bist_clear),
    .bist_active        (bist_active),
    .bist_ce            (bist_small_ce),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr[4:0]),
    .bist_wdata         ({46{bist_data}}),
    .bist_rdata         (small_rdata[1]),
    .busy               (wc_busy)
  );

  // MISS QUEUE
  miss_queue u_miss_queue (
    .clk               (clk_walk),
    .reset             (core_reset),
    .free_count        (mq_free),
    .s3_valid          (s3_valid),
    .s3_key            (s3_key),
    .s3_hit            (s3_hit),
    .s3_vb_hit         (s3_vb_hit),
    .s3_walk_hit       (s3_walk_hit),
    .s3_walk_ppn       (s3_walk_ppn),
    .issue_valid       (issue_valid),
    .issue_id          (issue_id),
    .issue_asid        (issue_asid),
    .issue_vpn         (issue_vpn),
    .issue_bank        (issue_bank),
    .issue_start_valid (issue_start_valid),
    .issue_start_ppn   (issue_start_ppn),
    .issue_take        (issue_take),
    .level2_valid      (level2_valid),
    .level2_id         (level2_id),
    .level2_leaf       (level2_leaf),
    .level2_ppn        (level2_ppn),
    .done_valid        (done_valid),
    .done_id           (done_id),
    .done_ppn          (done_ppn),
    .done_perm         (done_perm),
    .done_page_2m      (done_page_2m),
    .done_fault        (done_fault),
    .done_fill         (done_fill),
    .fill_retire       (fill_retire),
    .fill_retire_id    (fill_retire_id),
    .rsp_valid         (mq_rsp_valid),
    .rsp_port          (mq_rsp_port),
    .rsp               (mq_rsp),
    .sd_scope          (sd_scope),
    .inval_pulse       (sd_inval),
    .busy              (mq_busy)
  );

  // WALKER
  page_walker u_walker (
    .clk               (clk_walk),
    .reset             (core_reset),
    .power_on          (power_on),
    .core_open         (core_open),
    .issue_valid       (issue_valid),
    .issue_id          (issue_id),
    .issue_asid        (issue_asid),
    .issue_vpn         (issue_vpn),
    .issue_bank        (issue_bank),
    .issue_start_valid (issue_start_valid),
    .issue_start_ppn   (issue_start_ppn),
    .issue_take        (issue_take),
    .ctx_asid          (ctx_asid),
    .ctx_hit           (ctx_hit),
    .ctx_root          (ctx_root),
    .wc_lookup_valid   (wc_lookup_valid),
    .wc_lookup_asid    (wc_lookup_asid),
    .wc_lookup_vpn     (wc_lookup_vpn),
    .wc_result_valid   (wc_result_valid),
    .wc_result_level   (wc_result_level),
    .wc_result_ppn     (wc_result_ppn),
    .wc_fill_valid     (wc_fill_valid),
    .wc_fill_level     (wc_fill_level),
    .wc_fill_asid      (wc_fill_asid),
    .wc_fill_vpn       (wc_fill_vpn),
    .wc_fill_ppn       (wc_fill_ppn),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .level2_valid      (level2_valid),
    .level2_id         (level2_id),
    .level2_leaf       (level2_leaf),
    .level2_ppn        (level2_ppn),
    .done_valid        (done_valid),
    .done_id           (done_id),
    .done_ppn          (done_ppn),
    .done_perm         (done_perm),
    .done_page_2m      (done_page_2m),
    .done_fault        (done_fault),
    .done_fill         (done_fill),
    .fill_valid        (walker_fill_valid),
    .fill_ready        (walker_fill_ready),
    .fill              (walker_fill),
    .sd_scope          (sd_scope),
    .fence_pulse       (sd_inval),
    .fenced_busy       (walker_fenced_busy),
    .walk_event        (walk_event),
    .fault_event       (fault_event),
    .fault_cause       (fault_cause),
    .fault_level       (fault_level),
    .fault_asid        (fault_asid),
    .fault_vpn         (fault_vpn),
    .busy              (walker_busy)
  );

  // ANSWERS
  response_queue u_response_queue (
    .clk            (clk_answer),
    .reset          (core_reset),
    .bank_valid     (s3_hit),
    .bank_port      (s3_port),
    .bank_rsp       (s3_response),
    .vb_valid       (vb_rsp_valid),
    .vb_port        (vb_rsp_port),
    .vb_rsp         (vb_rsp),
    .mq_valid       (mq_rsp_valid),
    .mq_port        (mq_rsp_port),
    .mq_rsp         (mq_rsp),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_ready   (l1_rsp_ready),
    .l1_rsp_tag     (l1_rsp_tag),
    .l1_rsp_ppn     (l1_rsp_ppn),
    .l1_rsp_perm    (l1_rsp_perm),
    .l1_rsp_page_2m (l1_rsp_page_2m),
    .l1_rsp_fault   (l1_rsp_fault),
    .pop            (rsp_pop),
    .occupancy      (rsp_occupancy)
  );

  // SHOOTDOWN
  // On the ungated root, because a shootdown must hold the requests of the cycle after its first offer, and the
  // walk gate opens only a cycle after the offer wakes it
  shootdown_unit u_shootdown (
    .clk                (clk_phase[3]),
    .reset              (core_reset),
    .ports_open         (ports_open),
    .shootdown_valid    (shootdown_valid),
    .shootdown_ready    (shootdown_ready),
    .shootdown_scope    (shootdown_scope),
    .shootdown_asid     (shootdown_asid),
    .shootdown_vpn      (shootdown_vpn),
    .sd_scope           (sd_scope),
    .inval_pulse        (sd_inval),
    .bank_inval_busy    (bank_inval_busy),
    .walker_fenced_busy (walker_fenced_busy),
    .rsp_occupancy      (rsp_occupancy),
    .rsp_pop            (rsp_pop),
    .shootdown_event    (sd_event),
    .busy               (sd_busy)
  );

  // REGISTERS
  assign events[EVENT_LOOKUP]    = lookup_valid[0];
  assign events[EVENT_BANK_HIT]  = s3_hit[0];
  assign events[EVENT_VB_HIT]    = vb_hit_event;
  assign events[EVENT_WALK]      = walk_event;
  assign events[EVENT_FAULT]     = fault_event;
  assign events[EVENT_SHOOTDOWN] = sd_event;
  assign events[EVENT_PROMOTE]   = vb_promote_event;
  assign events[EVENT_PARITY]    = s3_parity_error[0];

  // Both banks can count in one cycle
  assign events_second[EVENT_LOOKUP]    = lookup_valid[1];
  assign events_second[EVENT_BANK_HIT]  = s3_hit[1];
  assign events_second[EVENT_VB_HIT]    = 1'b0;
  assign events_second[EVENT_WALK]      = 1'b0;
  assign events_second[EVENT_FAULT]     = 1'b0;
  assign events_second[EVENT_SHOOTDOWN] = 1'b0;
  assign events_second[EVENT_PROMOTE]   = 1'b0;
  assign events_second[EVENT_PARITY]    = s3_parity_error[1];

  register_file u_registers (
    .clk                (clk_control),
    .reset              (core_reset),
    .power_on           (power_on),
    .core_open          (core_open),
    .reg_req            (request_seen),
    .reg_addr           (reg_addr),
    .reg_write          (reg_write),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .ctx_asid           (ctx_asid),
    .ctx_hit            (ctx_hit),
    .ctx_root           (ctx_root),
    .pressure_threshold (pressure_threshold),
    .promote_threshold  (promote_threshold),
    .halving_shift      (halving_shift),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .shootdown_busy     (sd_busy),
    .walks_active       (walker_busy),
    .events             (events),
    .events_second      (events_second),
    .fault_valid        (fault_event),
    .fault_cause        (fault_cause),
    .fault_level        (fault_level),
    .fault_asid         (fault_asid),
    .fault_vpn          (fault_vpn)
  );

  ahb_slave u_ahb_slave (
    .clk           (clk_fabric_root),
    .reset         (fabric_reset),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .reg_req       (reg_req),
    .reg_addr      (reg_addr),
    .reg_write     (reg_write),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .core_open     (core_open)
  );

  // MEMORY BIST
  memory_bist u_bist (
    .clk           (clk_control),
    .reset         (core_reset),
    .start         (bist_start),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .close_ports   (bist_close),
    .drained       (drained),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_small_ce (bist_small_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .way_rdata     (way_rdata),
    .small_rdata   (small_rdata),
    .clear_start   (bist_clear),
    .clear_busy    (|bank_clear_busy)
  );

endmodule
