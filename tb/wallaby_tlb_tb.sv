`timescale 1ns/1ps

interface wallaby_tlb_pins (input logic clk_core, input logic clk_fabric);
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [3:0]   l1_req_valid;
  logic [3:0]   l1_req_ready;
  logic [143:0] l1_req_vpn;
  logic [63:0]  l1_req_asid;
  logic [23:0]  l1_req_tag;
  logic [3:0]   l1_rsp_valid;
  logic [3:0]   l1_rsp_ready;
  logic [23:0]  l1_rsp_tag;
  logic [143:0] l1_rsp_ppn;
  logic [15:0]  l1_rsp_perm;
  logic [3:0]   l1_rsp_page_2m;
  logic [3:0]   l1_rsp_fault;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [2:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [2:0]   axi_rid;
  logic [63:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         shootdown_valid;
  logic         shootdown_ready;
  logic [1:0]   shootdown_scope;
  logic [15:0]  shootdown_asid;
  logic [35:0]  shootdown_vpn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // one slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  // Clock periods live here so that a case can slow either clock. A change takes effect at the next clock edge.
  realtime core_period   = 1.111;
  realtime fabric_period = 2.0;

  // While set, core_rst_n reaches the DUT as soon as it changes, so a case can place a reset against clk_fabric
  bit core_reset_at_once = 1'b0;
endinterface

import wallaby_tlb_ref_pkg::*;

// The bench lives in a class so that its tasks become routines of their own rather than copies at every call.
class wallaby_tlb_bench;
  virtual wallaby_tlb_pins pins;

  // REGISTER MAP
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_CONTROL       = 12'h008;
  localparam logic [11:0] REG_BIST_CONTROL  = 12'h00C;
  localparam logic [11:0] REG_BIST_STATUS   = 12'h010;
  localparam logic [11:0] REG_FAULT_INFO    = 12'h014;
  localparam logic [11:0] REG_FAULT_VPN     = 12'h018;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h01C;
  localparam logic [11:0] REG_COUNTERS      = 12'h020;
  localparam logic [11:0] REG_CONTEXTS      = 12'h100;
  localparam logic [31:0] ID_VALUE          = 32'h5754_4C42;

  localparam int CNT_LOOKUP    = 0;
  localparam int CNT_BANK_HIT  = 1;
  localparam int CNT_VB_HIT    = 2;
  localparam int CNT_WALK      = 3;
  localparam int CNT_FAULT     = 4;
  localparam int CNT_SHOOTDOWN = 5;
  localparam int CNT_PROMOTE   = 6;
  localparam int CNT_PARITY    = 7;

  localparam int MAX_OWED = 6;

  // BENCH STATE
  ref_model model = new();
  longint   cycle = 0;                  // clk_core edges since time zero
  longint   fabric_cycle = 0;
  string    test_name = "workload";
  int       seed = 1;
  int       errors = 0;
  string    case_name = "power-on";
  int       case_errors [string];
  string    case_order [$];
  bit       checks_on = 1'b0;           // outputs are judged only once reset has acted
  bit       trace = 1'b0;
  bit       fabric_checks_on = 1'b0;
  int       core_epoch = 0;

  function void begin_case(string name);
    case_name = name;
    if (!case_errors.exists(name)) begin
      case_errors[name] = 0;
      case_order.push_back(name);
    end
    $display("[%0t] CASE %s", $realtime, name);
  endfunction

  function void fail(string message);
    errors++;
    if (!case_errors.exists(case_name)) begin
      case_errors[case_name] = 0;
      case_order.push_back(case_name);
    end
    case_errors[case_name]++;
    if (case_errors[case_name] <= 12) $display("[%0t] ERROR (%s): %s", $realtime, case_name, message);
  endfunction

  // RESET CONTROL
  longint core_fall_edge = -1;          // first edge after core_rst_n fell
  longint core_rise_edge = -1;          // first edge after core_rst_n rose
  bit     core_quiet = 1'b0;            // outputs must be low
  bit     core_reopen_due = 1'b0;
  longint accepted_at_reset = 0;

  // L1 PORTS
  typedef struct {
    logic [35:0] vpn;
    logic [15:0] asid;
  } request_t;

  typedef struct {
    logic [35:0] vpn;
    logic [15:0] asid;
    longint      accepted;
    int          window;
    int          epoch;
  } owed_t;

  request_t request_queue [4][$];
  owed_t    owed [4][64];
  bit       owed_valid [4][64];
  int       owed_count [4];
  bit       tag_offered [4][64];
  int       next_tag [4];
  bit       request_taken [4];
  int       response_stall [4];         // percent of cycles with l1_rsp_ready low
  int       request_gap [4];            // idle cycles between requests
  int       gap_left [4];
  longint   accepted_total = 0;
  longint   answered_total = 0;
  longint   port_accepted [4];
  longint   answer_limit = 20000;       // edges an owed answer may take

  // latency windows
  int       latency_window = -1;
  int       window_asid = -1;           // when set, only this ASID's answers count in a window
  int       window_max [16];
  int       window_answers [16];
  longint   window_accepts = 0;
  bit       count_accepts = 1'b0;

  typedef struct {
    int          port;
    logic [5:0]  tag;
    logic [35:0] vpn;
    logic [15:0] asid;
    answer_t     answer;
    longint      accepted;
    longint      answered;
  } answer_record_t;
  answer_record_t answer_log [$];
  bit             keep_answer_log = 1'b0;

  // pages sent as misses, counted per port until answered
  bit             miss_sent [logic [51:0]];
  int             misses_owed [4];

  // SHOOTDOWN LOG
  typedef struct {
    int          scope;
    logic [15:0] asid;
    logic [35:0] vpn;
    longint      offered;
    longint      completed;
  } shootdown_record_t;
  shootdown_record_t shootdown_log [$];
  bit               shootdown_taken = 1'b0;
  longint           shootdown_completed_edge = -1;

  // AXI SLAVE
  typedef struct {
    logic [2:0]  id;
    logic [47:0] address;
    longint      due;
    int          epoch;
  } axi_read_t;
  axi_read_t axi_pending [$];
  bit        axi_id_busy [8];
  int        axi_latency_min = 4;
  int        axi_latency_max = 12;
  int        axi_ar_stall = 0;          // percent of cycles with arready low
  bit        axi_in_order = 1'b0;
  bit        axi_r_taken = 1'b0;
  longint    axi_reads = 0;
  longint    axi_beats = 0;
  int        axi_read_count [logic [47:0]];
  typedef struct {
    logic [2:0]  id;
    logic [47:0] address;
    longint      edge_number;
  } axi_log_t;
  axi_log_t  axi_log [$];
  int        axi_max_outstanding = 0;
  longint    axi_outstanding_sum = 0;   // reads outstanding, summed over edges
  bit        axi_hold = 1'b0;           // stop returning beats
  int        axi_address_latency [logic [47:0]];  // fixed latency of reads of one PTE address

  // AHB MASTER
  int        ahb_max_wait = 400;
  bit        ahb_last_error = 1'b0;

  // PER-PORT FIELD ACCESS
  function logic [35:0] rsp_ppn(int p);
    return pins.l1_rsp_ppn[36*p +: 36];
  endfunction

  function answer_t rsp_answer(int p);
    answer_t a;
    a.ppn     = pins.l1_rsp_ppn[36*p +: 36];
    a.perm    = pins.l1_rsp_perm[4*p +: 4];
    a.page_2m = pins.l1_rsp_page_2m[p];
    a.fault   = pins.l1_rsp_fault[p];
    return a;
  endfunction

  // SCOREBOARD
  function bit request_in_scope(shootdown_record_t s, logic [15:0] asid, logic [35:0] vpn);
    if (s.scope == 0) return asid == s.asid && vpn == s.vpn;
    if (s.scope == 1) return asid == s.asid;
    return 1'b1;
  endfunction

  function void check_answer(int p, logic [5:0] tag, answer_t got, longint edge_number);
    owed_t   o;
    answer_t expected;
    int      latency;
    if (!owed_valid[p][tag]) begin
      fail($sformatf("port %0d answered tag %0d, which is not owed", p, tag));
      return;
    end
    o = owed[p][tag];
    owed_valid[p][tag] = 1'b0;
    owed_count[p]--;
    answered_total++;
    latency = int'(edge_number - o.accepted);
    expected = model.translate(o.asid, o.vpn);
    if (got != expected && !model.old_allowed(o.asid, o.vpn, got, edge_number)) begin
      fail($sformatf("port %0d tag %0d ASID %h VPN %h: got %s, expected %s", p, tag, o.asid, o.vpn, show(got),
                     show(expected)));
    end
    foreach (shootdown_log[i]) begin
      if (request_in_scope(shootdown_log[i], o.asid, o.vpn) && o.accepted > shootdown_log[i].offered &&
          edge_number <= shootdown_log[i].completed) begin
        fail($sformatf("port %0d ASID %h VPN %h accepted at %0d during a shootdown (offered %0d) answered at %0d, before completion",
                       p, o.asid, o.vpn, o.accepted, shootdown_log[i].offered, edge_number));
      end
    end
    if (miss_sent.exists({o.asid, o.vpn})) begin
      miss_sent.delete({o.asid, o.vpn});
      misses_owed[p]--;
    end
    if (o.window >= 0 && (window_asid < 0 || int'(o.asid) == window_asid)) begin
      if (latency > window_max[o.window]) window_max[o.window] = latency;
      window_answers[o.window]++;
    end
    if (keep_answer_log) begin
      answer_record_t r;
      r.port     = p;
      r.tag      = tag;
      r.vpn      = o.vpn;
      r.asid     = o.asid;
      r.answer   = got;
      r.accepted = o.accepted;
      r.answered = edge_number;
      answer_log.push_back(r);
    end
  endfunction

  function void forget_owed();
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 64; t++) owed_valid[p][t] = 1'b0;
      owed_count[p] = 0;
      misses_owed[p] = 0;
    end
    miss_sent.delete();
  endfunction

  // CORE-SIDE MONITOR
  logic [3:0]   last_rsp_valid = '0;
  logic [3:0]   last_rsp_ready = '0;
  logic [23:0]  last_rsp_tag;
  logic [143:0] last_rsp_ppn;
  logic [15:0]  last_rsp_perm;
  logic [3:0]   last_rsp_page_2m;
  logic [3:0]   last_rsp_fault;

  function void sample_core();
    longint e;
    e = cycle;
    cycle++;

    // reset window: outputs are low from the third edge that sees core_rst_n low
    if (core_fall_edge >= 0 && e == core_fall_edge + 3) begin
      forget_owed();
      model.clear_contexts();
      model.forget_old(e);
      accepted_at_reset = accepted_total;
      core_quiet = 1'b1;
    end
    if (checks_on && core_quiet) begin
      if (pins.l1_req_ready !== 4'd0) fail("l1_req_ready high during core reset or the bank clear");
      if (pins.l1_rsp_valid !== 4'd0) fail("l1_rsp_valid high during core reset or the bank clear");
      if (pins.shootdown_ready !== 1'b0) fail("shootdown_ready high during core reset or the bank clear");
      if (pins.axi_arvalid !== 1'b0) fail("axi_arvalid high during core reset or the bank clear");
      if (pins.axi_rready !== 1'b0) fail("axi_rready high during core reset or the bank clear");
    end
    if (core_quiet && core_rise_edge >= 0 && e >= core_rise_edge + 256) begin
      core_quiet = 1'b0;
      core_reopen_due = 1'b1;
    end
    if (core_reopen_due && core_rise_edge >= 0 && e > core_rise_edge + 256 + 16) begin
      core_reopen_due = 1'b0;
      fail($sformatf("ports still closed %0d edges after core_rst_n rose", e - core_rise_edge));
    end
    if (core_reopen_due && pins.l1_req_ready == 4'hf && pins.axi_rready) core_reopen_due = 1'b0;

    if (checks_on && !core_quiet) begin
      if ($isunknown({pins.l1_req_ready, pins.l1_rsp_valid, pins.shootdown_ready, pins.axi_arvalid, pins.axi_rready})) begin
        fail($sformatf("unknown control output: req_ready %b rsp_valid %b shootdown_ready %b arvalid %b rready %b",
                       pins.l1_req_ready, pins.l1_rsp_valid, pins.shootdown_ready, pins.axi_arvalid, pins.axi_rready));
      end
    end

    if (checks_on && !core_quiet) begin
      // L1 requests
      for (int p = 0; p < 4; p++) begin
        if (pins.l1_req_valid[p] && pins.l1_req_ready[p]) begin
          logic [5:0] tag;
          tag = pins.l1_req_tag[6*p +: 6];
          if (owed_count[p] >= MAX_OWED) fail($sformatf("port %0d accepted a request while %0d answers are owed", p, owed_count[p]));
          if (owed_valid[p][tag]) fail($sformatf("port %0d bench reused tag %0d", p, tag));
          owed[p][tag].vpn      = pins.l1_req_vpn[36*p +: 36];
          owed[p][tag].asid     = pins.l1_req_asid[16*p +: 16];
          owed[p][tag].accepted = e;
          owed[p][tag].window   = latency_window;
          owed[p][tag].epoch    = core_epoch;
          owed_valid[p][tag]    = 1'b1;
          owed_count[p]++;
          request_taken[p]      = 1'b1;
          accepted_total++;
          port_accepted[p]++;
          if (count_accepts) window_accepts++;
          if (trace) $display("[%0d] port %0d accepts tag %0d ASID %h VPN %h", e, p, tag, owed[p][tag].asid, owed[p][tag].vpn);
        end
      end

      // L1 answers
      for (int p = 0; p < 4; p++) begin
        if (last_rsp_valid[p] && !last_rsp_ready[p]) begin
          if (!pins.l1_rsp_valid[p] || pins.l1_rsp_tag[6*p +: 6] != last_rsp_tag[6*p +: 6] ||
              pins.l1_rsp_ppn[36*p +: 36] != last_rsp_ppn[36*p +: 36] || pins.l1_rsp_perm[4*p +: 4] != last_rsp_perm[4*p +: 4] ||
              pins.l1_rsp_page_2m[p] != last_rsp_page_2m[p] || pins.l1_rsp_fault[p] != last_rsp_fault[p]) begin
            fail($sformatf("port %0d answer changed or dropped before it was accepted", p));
          end
        end
        if (pins.l1_rsp_valid[p] && pins.l1_rsp_ready[p]) begin
          if (trace) $display("[%0d] port %0d answers tag %0d: %s", e, p, pins.l1_rsp_tag[6*p +: 6], show(rsp_answer(p)));
          check_answer(p, pins.l1_rsp_tag[6*p +: 6], rsp_answer(p), e);
        end
      end

      // AXI read address
      if (pins.axi_arvalid && pins.axi_arready) begin
        axi_read_t r;
        if (pins.axi_araddr[2:0] != 3'b000) fail($sformatf("AXI read address %h not 8-byte aligned", pins.axi_araddr));
        if (axi_id_busy[pins.axi_arid]) fail($sformatf("AXI read on ID %0d while a read of that ID is outstanding", pins.axi_arid));
        if (!model.table_frame.exists(pins.axi_araddr[47:12])) fail($sformatf("AXI read of %h, outside every page table", pins.axi_araddr));
        if (model.freed.exists(pins.axi_araddr[47:12]) && e >= model.freed[pins.axi_araddr[47:12]]) begin
          fail($sformatf("AXI read of %h, in a table freed after its shootdown", pins.axi_araddr));
        end
        r.id      = pins.axi_arid;
        r.address = pins.axi_araddr;
        r.due     = e + $urandom_range(axi_latency_max, axi_latency_min);
        if (axi_address_latency.exists(pins.axi_araddr)) r.due = e + axi_address_latency[pins.axi_araddr];
        r.epoch   = core_epoch;
        axi_pending.push_back(r);
        axi_id_busy[pins.axi_arid] = 1'b1;
        axi_reads++;
        if (axi_read_count.exists(pins.axi_araddr)) axi_read_count[pins.axi_araddr]++;
        else axi_read_count[pins.axi_araddr] = 1;
        axi_log.push_back('{pins.axi_arid, pins.axi_araddr, e});
        if (trace) $display("[%0d] AR id %0d address %h", e, pins.axi_arid, pins.axi_araddr);
        if (axi_pending.size() > axi_max_outstanding) axi_max_outstanding = axi_pending.size();
      end
      axi_outstanding_sum += axi_pending.size();

      // shootdown completion
      if (pins.shootdown_valid && pins.shootdown_ready) begin
        shootdown_taken = 1'b1;
        shootdown_completed_edge = e;
      end
    end

    // AXI read data, also while the core is in reset
    if (pins.axi_rvalid && pins.axi_rready) begin
      int k;
      k = -1;
      foreach (axi_pending[i]) begin
        if (k < 0 && axi_pending[i].id == pins.axi_rid) k = i;
      end
      if (k >= 0) begin
        axi_id_busy[pins.axi_rid] = 1'b0;
        axi_pending.delete(k);
      end
      axi_r_taken = 1'b1;
      axi_beats++;
      if (trace) $display("[%0d] R id %0d data %h resp %0d", e, pins.axi_rid, pins.axi_rdata, pins.axi_rresp);
    end

    last_rsp_valid   = pins.l1_rsp_valid;
    last_rsp_ready   = pins.l1_rsp_ready;
    last_rsp_tag     = pins.l1_rsp_tag;
    last_rsp_ppn     = pins.l1_rsp_ppn;
    last_rsp_perm    = pins.l1_rsp_perm;
    last_rsp_page_2m = pins.l1_rsp_page_2m;
    last_rsp_fault   = pins.l1_rsp_fault;
    if (core_quiet) last_rsp_valid = '0;

    // owed answers must come
    if (e % 256 == 0) begin
      for (int p = 0; p < 4; p++) begin
        for (int t = 0; t < 64; t++) begin
          if (owed_valid[p][t] && e - owed[p][t].accepted > answer_limit) begin
            fail($sformatf("port %0d tag %0d (VPN %h) unanswered for %0d edges", p, t, owed[p][t].vpn,
                           e - owed[p][t].accepted));
            owed_valid[p][t] = 1'b0;
            owed_count[p]--;
          end
        end
      end
    end
  endfunction

  // DRIVERS, half a cycle after the sampling edge
  function void drive_core();
    // L1 requests
    for (int p = 0; p < 4; p++) begin
      if (request_taken[p]) begin
        request_taken[p] = 1'b0;
        tag_offered[p][pins.l1_req_tag[6*p +: 6]] = 1'b0;
        pins.l1_req_valid[p] = 1'b0;
        gap_left[p] = request_gap[p];
      end
      if (!pins.l1_req_valid[p]) begin
        if (gap_left[p] > 0) begin
          gap_left[p]--;
        end else if (request_queue[p].size() > 0) begin
          request_t r;
          int t;
          r = request_queue[p].pop_front();
          t = next_tag[p];
          while (owed_valid[p][t] || tag_offered[p][t]) t = (t + 1) % 64;
          next_tag[p] = (t + 1) % 64;
          tag_offered[p][t] = 1'b1;
          pins.l1_req_valid[p] = 1'b1;
          pins.l1_req_vpn[36*p +: 36] = r.vpn;
          pins.l1_req_asid[16*p +: 16] = r.asid;
          pins.l1_req_tag[6*p +: 6] = t[5:0];
        end
      end
      pins.l1_rsp_ready[p] = ($urandom_range(99) >= response_stall[p]);
    end

    // AXI read address
    pins.axi_arready = ($urandom_range(99) >= axi_ar_stall);

    // AXI read data: one ID returns in order, IDs may pass each other
    if (axi_r_taken) begin
      axi_r_taken = 1'b0;
      pins.axi_rvalid = 1'b0;
    end
    if (!pins.axi_rvalid && !axi_hold) begin
      int candidates [$];
      bit seen [8];
      candidates.delete();
      for (int i = 0; i < 8; i++) seen[i] = 1'b0;
      foreach (axi_pending[i]) begin
        if (!seen[axi_pending[i].id]) begin
          seen[axi_pending[i].id] = 1'b1;
          if (axi_pending[i].due <= cycle) candidates.push_back(i);
        end
      end
      if (candidates.size() > 0) begin
        int k;
        k = axi_in_order ? candidates[0] : candidates[$urandom_range(candidates.size() - 1)];
        pins.axi_rvalid = 1'b1;
        pins.axi_rid    = axi_pending[k].id;
        pins.axi_rdata  = model.read(axi_pending[k].address);
        pins.axi_rresp  = model.response(axi_pending[k].address);
      end
    end

    // shootdown
    if (shootdown_taken) begin
      shootdown_taken = 1'b0;
      pins.shootdown_valid = 1'b0;
    end
    if (shootdown_pending && !pins.shootdown_valid) begin
      pins.shootdown_valid = 1'b1;
      pins.shootdown_scope = 2'(shootdown_next.scope);
      pins.shootdown_asid  = shootdown_next.asid;
      pins.shootdown_vpn   = shootdown_next.vpn;
      shootdown_next.offered = cycle;
      shootdown_log.push_back(shootdown_next);
      shootdown_pending = 1'b0;
    end
  endfunction

  // FABRIC-SIDE MONITOR
  logic last_hresp = 1'b0;
  logic last_hreadyout = 1'b1;

  function void sample_fabric();
    fabric_cycle++;
    if (fabric_checks_on && pins.fabric_rst_n) begin
      if ($isunknown({pins.ahb_hreadyout, pins.ahb_hresp})) fail($sformatf("unknown AHB output: hreadyout %b hresp %b", pins.ahb_hreadyout, pins.ahb_hresp));
      if (pins.ahb_hresp && pins.ahb_hreadyout && !(last_hresp && !last_hreadyout)) fail("AHB ERROR without its first cycle");
      if (last_hresp && !last_hreadyout && !(pins.ahb_hresp && pins.ahb_hreadyout)) fail("AHB ERROR first cycle not followed by its second");
    end
    last_hresp     = pins.ahb_hresp;
    last_hreadyout = pins.ahb_hreadyout;
  endfunction

  // WAITS
  task core_cycles(int n);
    repeat (n) @(negedge pins.clk_core);
  endtask

  task fabric_cycles(int n);
    repeat (n) @(negedge pins.clk_fabric);
  endtask

  function int owed_total();
    return owed_count[0] + owed_count[1] + owed_count[2] + owed_count[3];
  endfunction

  function int queued_total();
    return request_queue[0].size() + request_queue[1].size() + request_queue[2].size() + request_queue[3].size() +
           pins.l1_req_valid[0] + pins.l1_req_valid[1] + pins.l1_req_valid[2] + pins.l1_req_valid[3];
  endfunction

  task drain(int limit = 20000);
    int n;
    n = 0;
    while ((queued_total() > 0 || owed_total() > 0) && n < limit) begin
      @(negedge pins.clk_core);
      n++;
    end
    if (n >= limit) fail($sformatf("traffic did not drain: %0d queued, %0d owed", queued_total(), owed_total()));
    core_cycles(2);
  endtask

  task drain_axi(int limit = 20000);
    int n;
    n = 0;
    while (axi_pending.size() > 0 && n < limit) begin
      @(negedge pins.clk_core);
      n++;
    end
    if (n >= limit) fail("AXI reads did not drain");
  endtask

  function void send(int p, logic [15:0] asid, logic [35:0] vpn);
    request_t r;
    r.vpn  = vpn;
    r.asid = asid;
    request_queue[p].push_back(r);
  endfunction

  // AHB-LITE MASTER
  // One process drives the bus, and callers take turns by ticket, so the transfer itself is elaborated once.
  int          ahb_ticket = 0;
  int          ahb_serving = 0;
  bit          ahb_go = 1'b0;
  bit          ahb_do_write = 1'b0;
  logic [11:0] ahb_do_address = '0;
  logic [31:0] ahb_do_wdata = '0;
  logic [2:0]  ahb_do_size = 3'd2;
  logic [31:0] ahb_got_rdata = '0;
  bit          ahb_got_error = 1'b0;
  bit          ahb_got_lost = 1'b0;

  // Each transfer is driven after a falling edge and judged at rising edges; a fabric reset abandons it.
  task ahb_server();
    forever begin
      int n;
      wait (ahb_go);
      ahb_got_error = 1'b0;
      ahb_got_lost  = 1'b0;
      ahb_got_rdata = '0;
      @(negedge pins.clk_fabric);
      pins.ahb_hsel   = 1'b1;
      pins.ahb_htrans = 2'b10;
      pins.ahb_haddr  = ahb_do_address;
      pins.ahb_hwrite = ahb_do_write;
      pins.ahb_hsize  = ahb_do_size;
      n = 0;
      do begin
        @(posedge pins.clk_fabric);
        n++;
        if (!pins.fabric_rst_n) ahb_got_lost = 1'b1;
      end while (!pins.ahb_hreadyout && !ahb_got_lost && n < ahb_max_wait);
      #0.1;
      pins.ahb_hsel   = 1'b0;
      pins.ahb_htrans = 2'b00;
      if (!ahb_got_lost && n >= ahb_max_wait) begin
        fail($sformatf("AHB address phase at %h never accepted", ahb_do_address));
        ahb_got_lost = 1'b1;
      end
      if (!ahb_got_lost) begin
        @(negedge pins.clk_fabric);
        if (ahb_do_write) pins.ahb_hwdata = ahb_do_wdata;
        n = 0;
        do begin
          @(posedge pins.clk_fabric);
          n++;
          if (!pins.fabric_rst_n) ahb_got_lost = 1'b1;
        end while (!pins.ahb_hreadyout && !ahb_got_lost && n < ahb_max_wait);
        if (!ahb_got_lost && n >= ahb_max_wait) begin
          fail($sformatf("AHB transfer at %h never completed", ahb_do_address));
          ahb_got_lost = 1'b1;
        end
        if (trace) $display("[%0d] AHB %h size %0d write %0d: resp %b (core edge %0d)", fabric_cycle, ahb_do_address, pins.ahb_hsize, ahb_do_write, pins.ahb_hresp, cycle);
        if (!ahb_got_lost) begin
          ahb_got_rdata = pins.ahb_hrdata;
          ahb_got_error = pins.ahb_hresp;
        end
      end
      ahb_go = 1'b0;
    end
  endtask

  task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error, output bit lost);
    int turn;
    turn = ahb_ticket;
    ahb_ticket++;
    wait (ahb_serving == turn && !ahb_go);
    ahb_do_write   = write;
    ahb_do_address = address;
    ahb_do_wdata   = wdata;
    ahb_do_size    = size;
    ahb_go = 1'b1;
    wait (!ahb_go);
    rdata = ahb_got_rdata;
    error = ahb_got_error;
    lost  = ahb_got_lost;
    ahb_serving++;
  endtask

  task ahb_write(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit lost;
    ahb_transfer(1'b1, address, value, 3'd2, rdata, error, lost);
    ahb_last_error = error || lost;
    if (!lost && error != expect_error) fail($sformatf("AHB write %h: response %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task ahb_read(input logic [11:0] address, output logic [31:0] value, input bit expect_error = 1'b0);
    bit error;
    bit lost;
    ahb_transfer(1'b0, address, '0, 3'd2, value, error, lost);
    if (!lost && error != expect_error) fail($sformatf("AHB read %h: response %s", address, error ? "ERROR" : "OKAY"));
  endtask

  task ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task read_counters(output logic [31:0] counts [8]);
    for (int i = 0; i < 8; i++) ahb_read(REG_COUNTERS + 12'(4 * i), counts[i]);
  endtask

  task set_control(int pressure, int promote, int halving);
    ahb_write(REG_CONTROL, {16'd0, 4'(halving), 4'(promote), 8'(pressure)});
  endtask

  // CONTEXTS
  task set_context(int n, logic [15:0] asid, logic [35:0] root, bit valid = 1'b1);
    logic [11:0] base;
    base = REG_CONTEXTS + 12'(16 * n);
    ahb_write(base + 12'h4, root[31:0]);
    ahb_write(base + 12'h8, {28'd0, root[35:32]});
    ahb_write(base, {valid, 15'd0, asid});
    if (ahb_last_error) return;
    model.ctx_valid[n] = valid;
    model.ctx_asid[n]  = asid;
    model.ctx_root[n]  = root;
  endtask

  // SHOOTDOWN REQUESTER
  // The driver raises valid at its next falling edge, in the same step as any request queued with it.
  bit          shootdown_pending = 1'b0;
  shootdown_record_t shootdown_next;

  task shootdown(int scope, logic [15:0] asid, logic [35:0] vpn, output longint completed);
    int k;
    shootdown_next.scope     = scope;
    shootdown_next.asid      = asid;
    shootdown_next.vpn       = vpn;
    shootdown_next.completed = NEVER;
    shootdown_completed_edge = -1;
    shootdown_pending = 1'b1;
    while (shootdown_pending) @(negedge pins.clk_core);
    if (trace) $display("[%0d] shootdown offered: scope %0d ASID %h VPN %h", shootdown_next.offered, scope, asid, vpn);
    k = shootdown_log.size() - 1;
    for (int n = 0; shootdown_completed_edge < 0; n++) begin
      if (n == 30000) begin
        fail($sformatf("shootdown scope %0d ASID %h VPN %h never completed", scope, asid, vpn));
        shootdown_completed_edge = cycle;
      end else begin
        @(posedge pins.clk_core);
      end
    end
    completed = shootdown_completed_edge;
    if (trace) $display("[%0d] shootdown complete", completed);
    shootdown_log[k].completed = completed;
    model.shootdown_done(scope == 3 ? 2 : scope, asid, vpn, completed);
    @(negedge pins.clk_core);
  endtask

  // RESETS
  task core_reset(int low_cycles);
    @(negedge pins.clk_core);
    pins.core_rst_n = 1'b0;
    core_fall_edge = cycle;
    core_rise_edge = -1;
    core_epoch++;
    repeat (low_cycles) @(negedge pins.clk_core);
    pins.core_rst_n = 1'b1;
    core_rise_edge = cycle;
    while (cycle <= core_fall_edge + 3) @(negedge pins.clk_core);
  endtask

  task wait_ports_open(int limit = 2000);
    int n;
    n = 0;
    while (!(pins.l1_req_ready == 4'hf && !core_quiet) && n < limit) begin
      @(negedge pins.clk_core);
      n++;
    end
    if (n >= limit) fail("L1 ports did not open");
    if (trace) $display("[%0d] ports open (core_rst_n rose at %0d, fell at %0d)", cycle, core_rise_edge, core_fall_edge);
  endtask

  // LOOKUPS
  // One request on its own: waits for its answer and returns the AXI reads made for it.
  task lookup(int p, logic [15:0] asid, logic [35:0] vpn, output int reads, output int latency,
                        output logic [47:0] addresses [$]);
    longint start_reads;
    int     start_log;
    int     start_answers;
    start_reads = axi_reads;
    start_log = axi_log.size();
    keep_answer_log = 1'b1;
    start_answers = answer_log.size();
    send(p, asid, vpn);
    drain();
    reads = int'(axi_reads - start_reads);
    addresses.delete();
    for (int i = start_log; i < axi_log.size(); i++) addresses.push_back(axi_log[i].address);
    latency = -1;
    for (int i = start_answers; i < answer_log.size(); i++) begin
      if (answer_log[i].vpn == vpn && answer_log[i].asid == asid) latency = int'(answer_log[i].answered - answer_log[i].accepted);
    end
  endtask

  // Checks the number of PTE reads, and that they are the last levels of the walk from the root.
  task lookup_expect(int p, logic [15:0] asid, logic [35:0] vpn, int expect_reads, string what);
    int reads;
    int latency;
    logic [47:0] addresses [$];
    walk_t w;
    lookup(p, asid, vpn, reads, latency, addresses);
    w = model.walk(asid, vpn);
    if (expect_reads >= 0 && reads != expect_reads) begin
      fail($sformatf("%s: ASID %h VPN %h took %0d PTE reads, expected %0d", what, asid, vpn, reads, expect_reads));
    end else if (expect_reads > 0) begin
      int start;
      start = w.level + expect_reads - 1;
      for (int i = 0; i < reads; i++) begin
        if (start - i < 1 || start - i > 4 || addresses[i] != w.address[start - i]) begin
          fail($sformatf("%s: read %0d at %h, expected the level-%0d PTE at %h", what, i, addresses[i], start - i,
                         (start - i >= 1 && start - i <= 4) ? w.address[start - i] : 48'd0));
        end
      end
    end
    if (expect_reads == 0 && latency > 6) fail($sformatf("%s: hit answered in cycle %0d", what, latency));
  endtask

  task expect_counter_delta(logic [31:0] earlier [8], int index, int expected, string what);
    logic [31:0] value;
    ahb_read(REG_COUNTERS + 12'(4 * index), value);
    if (value - earlier[index] != expected) fail($sformatf("%s: counter %0d moved by %0d, expected %0d", what, index,
                                                          value - earlier[index], expected));
  endtask


  `include "wallaby_tlb_tb_cases.svh"

  // REGISTERS AT OTHER CLOCK RATIOS
  // The core is open throughout, so every transfer must end OKAY with its data, however slowly the acknowledge
  // crosses. The core clock is not a multiple of the fabric clock, so the crossing meets every phase.
  task registers_at_clock_ratios();
    realtime nominal_core;
    realtime nominal_fabric;
    realtime core_periods [3];
    realtime fabric_periods [3];

    nominal_core = pins.core_period;
    nominal_fabric = pins.fabric_period;
    core_periods = '{9.03, 23.7, nominal_core};
    fabric_periods = '{nominal_fabric, nominal_fabric, 14.3};

    for (int setting = 0; setting < 3; setting++) begin
      logic [35:0] pages [$];
      logic [31:0] counts [8];
      logic [31:0] pattern;

      begin_case($sformatf("registers with clk_core at %.2f ns, clk_fabric at %.2f ns", core_periods[setting],
                           fabric_periods[setting]));
      pins.core_period = core_periods[setting];
      pins.fabric_period = fabric_periods[setting];
      core_cycles(4);
      fabric_cycles(4);

      // identity and control
      ahb_expect(REG_ID, ID_VALUE);
      pattern = 32'h0000_6a17 ^ 32'(setting * 16'h1111);
      ahb_write(REG_CONTROL, pattern);
      ahb_expect(REG_CONTROL, pattern, 32'hffff);
      ahb_write(REG_CONTROL, 32'h0000_4810);
      ahb_expect(REG_CONTROL, 32'h4810, 32'hffff);

      // context table, on contexts no walk uses
      for (int n = 12; n < 16; n++) begin
        ahb_write(REG_CONTEXTS + 12'(16 * n), 32'(16'h2b00 + 16'(16 * setting + n)));
        ahb_write(REG_CONTEXTS + 12'(16 * n + 4), 32'hc0de_0000 ^ 32'(256 * setting + n));
        ahb_write(REG_CONTEXTS + 12'(16 * n + 8), 32'(n + setting));
      end
      for (int n = 12; n < 16; n++) begin
        ahb_expect(REG_CONTEXTS + 12'(16 * n), 32'(16'h2b00 + 16'(16 * setting + n)), 32'h8000_ffff);
        ahb_expect(REG_CONTEXTS + 12'(16 * n + 4), 32'hc0de_0000 ^ 32'(256 * setting + n));
        ahb_expect(REG_CONTEXTS + 12'(16 * n + 8), 32'(n + setting), 32'hf);
        ahb_expect(REG_CONTEXTS + 12'(16 * n + 12), 32'h0);
      end

      // counters over four walks and four hits, then cleared
      for (int i = 0; i < 4; i++) begin
        map_page(root_a, vpn_at(72 + setting, 0, 0, 3 * i));
        pages.push_back(vpn_at(72 + setting, 0, 0, 3 * i));
      end
      read_counters(counts);
      touch(ASID_A, pages);
      touch(ASID_A, pages);
      expect_counter_delta(counts, CNT_LOOKUP, 8, "lookups");
      expect_counter_delta(counts, CNT_BANK_HIT, 4, "bank hits");
      expect_counter_delta(counts, CNT_WALK, 4, "walks");
      expect_counter_delta(counts, CNT_FAULT, 0, "faulting walks");
      ahb_write(REG_COUNTER_CLEAR, 32'h1);
      for (int i = 0; i < 8; i++) ahb_expect(REG_COUNTERS + 12'(4 * i), 32'h0);
    end

    pins.core_period = nominal_core;
    pins.fabric_period = nominal_fabric;
    core_cycles(4);
  endtask

  // MISS ANSWER PACING
  // Every walk of the batch starts from the cached level-2 pointer of one region and reads a single PTE, which the
  // slave returns in the next cycle, so finished walks queue for the fill register and the bank's fill slots set the
  // pace. The bank takes fill k+1 in the cycle in which it writes fill k, reads the set two cycles later and writes
  // three cycles after that read, which gives one fill, and so one answer, every five cycles.
  task miss_answer_pacing();
    for (int bank = 0; bank < 2; bank++) begin
      logic [35:0] pages [$];
      longint      answered [$];
      longint      last_accepted;
      longint      reads_before;
      int          log_start;
      int          counted;
      int          widest;
      bit          warm;

      begin_case($sformatf("miss answers of bank %0d five cycles apart", bank));
      for (int i = 0; i < 24; i++) begin
        map_page(root_a, vpn_at(13, 5, 9, 2 * i + bank));
        pages.push_back(vpn_at(13, 5, 9, 2 * i + bank));
      end

      // Warm the region's pointer. Caching a pointer is allowed but not promised, so walks repeat until one reads a
      // single PTE.
      warm = 1'b0;
      for (int attempt = 0; attempt < 4 && !warm; attempt++) begin
        int          reads;
        int          latency;
        logic [47:0] addresses [$];
        map_page(root_a, vpn_at(13, 5, 9, 200 + 2 * attempt + bank));
        lookup(attempt, ASID_A, vpn_at(13, 5, 9, 200 + 2 * attempt + bank), reads, latency, addresses);
        warm = reads == 1;
        core_cycles(20);
      end
      if (!warm) fail($sformatf("bank %0d: no walk of the region started from its level-2 pointer", bank));

      set_stalls(0);
      set_axi(1, 1);
      reads_before = axi_reads;
      keep_answer_log = 1'b1;
      log_start = answer_log.size();
      foreach (pages[i]) send(i % 4, ASID_A, pages[i]);
      drain();
      set_axi(4, 12);
      if (axi_reads - reads_before != pages.size()) begin
        fail($sformatf("%0d misses below a cached level-2 pointer made %0d PTE reads", pages.size(),
                       axi_reads - reads_before));
      end

      last_accepted = 0;
      for (int i = log_start; i < answer_log.size(); i++) begin
        answered.push_back(answer_log[i].answered);
        if (answer_log[i].accepted > last_accepted) last_accepted = answer_log[i].accepted;
      end
      answered.sort();

      // A lookup has read its bank by its hit answer in cycle 4, and a fill read it delayed writes three cycles
      // later, so gaps that start eight cycles after the last acceptance are free of the batch's own lookups.
      counted = 0;
      widest = 0;
      for (int i = 1; i < answered.size(); i++) begin
        if (answered[i - 1] >= last_accepted + 8) begin
          counted++;
          if (answered[i] - answered[i - 1] > widest) widest = int'(answered[i] - answered[i - 1]);
          if (answered[i] - answered[i - 1] > 5) begin
            fail($sformatf("bank %0d: miss answers in cycles %0d and %0d, %0d apart", bank, answered[i - 1],
                           answered[i], answered[i] - answered[i - 1]));
          end
        end
      end
      if (counted < 8) fail($sformatf("bank %0d: only %0d answer gaps after the last acceptance", bank, counted));
      $display("[%0t] bank %0d: %0d answer gaps after the last acceptance, widest %0d", $realtime, bank, counted,
               widest);
    end
  endtask

  function new(virtual wallaby_tlb_pins bus);
    pins = bus;
    for (int p = 0; p < 4; p++) begin
      owed_count[p] = 0;
      next_tag[p] = 0;
      request_taken[p] = 1'b0;
      response_stall[p] = 0;
      request_gap[p] = 0;
      gap_left[p] = 0;
      port_accepted[p] = 0;
      misses_owed[p] = 0;
      for (int t = 0; t < 64; t++) begin
        owed_valid[p][t] = 1'b0;
        tag_offered[p][t] = 1'b0;
      end
    end
    for (int i = 0; i < 8; i++) axi_id_busy[i] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      window_max[i] = 0;
      window_answers[i] = 0;
    end
  endfunction

  // Power-on reset holds both resets from time zero; outputs are judged once it has acted.
  task run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    fork
      ahb_server();
    join_none
    repeat (16) @(negedge pins.clk_core);
    checks_on = 1'b1;
    fabric_checks_on = 1'b1;
    core_quiet = 1'b1;
    @(negedge pins.clk_core);
    pins.core_rst_n = 1'b1;
    pins.fabric_rst_n = 1'b1;
    core_rise_edge = cycle;
    wait_ports_open();

    run_test();
    if (test_name == "registers") registers_at_clock_ratios();
    if (test_name == "walks") miss_answer_pacing();

    core_cycles(20);
    foreach (case_order[i]) $display("CASE %-40s %s", case_order[i], case_errors[case_order[i]] == 0 ? "PASS" :
                                     $sformatf("FAIL (%0d errors)", case_errors[case_order[i]]));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask
endclass

module wallaby_tlb_tb;

  // CLOCKS
  real     period_arg    = 0.0;
  logic    clk_core      = 1'b0;
  logic    clk_fabric    = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_arg)) pins.core_period = period_arg;
  end

  always #(pins.core_period / 2.0) clk_core = ~clk_core;

  initial begin
    #(0.37);
    forever #(pins.fabric_period / 2.0) clk_fabric = ~clk_fabric;
  end

  // PINS AND DUT
  wallaby_tlb_pins pins (clk_core, clk_fabric);
  logic [15:0] scan_out;

  initial begin
    pins.core_rst_n      = 1'b0;
    pins.fabric_rst_n    = 1'b0;
    pins.l1_req_valid    = '0;
    pins.l1_req_vpn      = '0;
    pins.l1_req_asid     = '0;
    pins.l1_req_tag      = '0;
    pins.l1_rsp_ready    = '0;
    pins.axi_arready     = 1'b0;
    pins.axi_rvalid      = 1'b0;
    pins.axi_rid         = '0;
    pins.axi_rdata       = '0;
    pins.axi_rresp       = '0;
    pins.shootdown_valid = 1'b0;
    pins.shootdown_scope = '0;
    pins.shootdown_asid  = '0;
    pins.shootdown_vpn   = '0;
    pins.ahb_hsel        = 1'b0;
    pins.ahb_haddr       = '0;
    pins.ahb_htrans      = '0;
    pins.ahb_hwrite      = 1'b0;
    pins.ahb_hsize       = 3'd2;
    pins.ahb_hwdata      = '0;
  end

  // The bench writes the pins from its class; the DUT takes a copy made just after each falling edge, so that its
  // inputs change in a process of this module at a time when no clock edge is due.
  logic          in_core_rst_n;
  logic          in_fabric_rst_n;
  logic [3:0]    in_l1_req_valid;
  logic [143:0]  in_l1_req_vpn;
  logic [63:0]   in_l1_req_asid;
  logic [23:0]   in_l1_req_tag;
  logic [3:0]    in_l1_rsp_ready;
  logic          in_axi_arready;
  logic          in_axi_rvalid;
  logic [2:0]    in_axi_rid;
  logic [63:0]   in_axi_rdata;
  logic [1:0]    in_axi_rresp;
  logic          in_shootdown_valid;
  logic [1:0]    in_shootdown_scope;
  logic [15:0]   in_shootdown_asid;
  logic [35:0]   in_shootdown_vpn;
  logic          in_ahb_hsel;
  logic [11:0]   in_ahb_haddr;
  logic [1:0]    in_ahb_htrans;
  logic          in_ahb_hwrite;
  logic [2:0]    in_ahb_hsize;
  logic [31:0]   in_ahb_hwdata;

  function automatic void take_inputs();
    in_core_rst_n = pins.core_rst_n;
    in_fabric_rst_n = pins.fabric_rst_n;
    in_l1_req_valid = pins.l1_req_valid;
    in_l1_req_vpn = pins.l1_req_vpn;
    in_l1_req_asid = pins.l1_req_asid;
    in_l1_req_tag = pins.l1_req_tag;
    in_l1_rsp_ready = pins.l1_rsp_ready;
    in_axi_arready = pins.axi_arready;
    in_axi_rvalid = pins.axi_rvalid;
    in_axi_rid = pins.axi_rid;
    in_axi_rdata = pins.axi_rdata;
    in_axi_rresp = pins.axi_rresp;
    in_shootdown_valid = pins.shootdown_valid;
    in_shootdown_scope = pins.shootdown_scope;
    in_shootdown_asid = pins.shootdown_asid;
    in_shootdown_vpn = pins.shootdown_vpn;
    in_ahb_hsel = pins.ahb_hsel;
    in_ahb_haddr = pins.ahb_haddr;
    in_ahb_htrans = pins.ahb_htrans;
    in_ahb_hwrite = pins.ahb_hwrite;
    in_ahb_hsize = pins.ahb_hsize;
    in_ahb_hwdata = pins.ahb_hwdata;
  endfunction

  initial take_inputs();
  always @(negedge clk_core) #0.05 take_inputs();
  always @(negedge clk_fabric) #0.05 take_inputs();
  always @(pins.core_rst_n) if (pins.core_reset_at_once) in_core_rst_n = pins.core_rst_n;

  wallaby_tlb dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .scan_clk0       (1'b0),
    .scan_clk1       (1'b0),
    .scan_clk2       (1'b0),
    .scan_clk3       (1'b0),
    .core_rst_n      (in_core_rst_n),
    .fabric_rst_n    (in_fabric_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .l1_req_valid    (in_l1_req_valid),
    .l1_req_ready    (pins.l1_req_ready),
    .l1_req_vpn      (in_l1_req_vpn),
    .l1_req_asid     (in_l1_req_asid),
    .l1_req_tag      (in_l1_req_tag),
    .l1_rsp_valid    (pins.l1_rsp_valid),
    .l1_rsp_ready    (in_l1_rsp_ready),
    .l1_rsp_tag      (pins.l1_rsp_tag),
    .l1_rsp_ppn      (pins.l1_rsp_ppn),
    .l1_rsp_perm     (pins.l1_rsp_perm),
    .l1_rsp_page_2m  (pins.l1_rsp_page_2m),
    .l1_rsp_fault    (pins.l1_rsp_fault),
    .axi_arvalid     (pins.axi_arvalid),
    .axi_arready     (in_axi_arready),
    .axi_arid        (pins.axi_arid),
    .axi_araddr      (pins.axi_araddr),
    .axi_rvalid      (in_axi_rvalid),
    .axi_rready      (pins.axi_rready),
    .axi_rid         (in_axi_rid),
    .axi_rdata       (in_axi_rdata),
    .axi_rresp       (in_axi_rresp),
    .shootdown_valid (in_shootdown_valid),
    .shootdown_ready (pins.shootdown_ready),
    .shootdown_scope (in_shootdown_scope),
    .shootdown_asid  (in_shootdown_asid),
    .shootdown_vpn   (in_shootdown_vpn),
    .ahb_hsel        (in_ahb_hsel),
    .ahb_haddr       (in_ahb_haddr),
    .ahb_htrans      (in_ahb_htrans),
    .ahb_hwrite      (in_ahb_hwrite),
    .ahb_hsize       (in_ahb_hsize),
    .ahb_hwdata      (in_ahb_hwdata),
    .ahb_hready      (pins.ahb_hready),
    .ahb_hrdata      (pins.ahb_hrdata),
    .ahb_hreadyout   (pins.ahb_hreadyout),
    .ahb_hresp       (pins.ahb_hresp)
  );

  // BENCH
  wallaby_tlb_bench bench;

  initial begin
    bench = new(pins);
    bench.run();
  end

  // sampled on the edge, driven half a cycle later
  always @(posedge clk_core) if (bench != null) bench.sample_core();
  always @(negedge clk_core) if (bench != null) bench.drive_core();
  always @(posedge clk_fabric) if (bench != null) bench.sample_fabric();

  // WATCHDOG
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("watchdog=%d", limit));
    #(limit * pins.core_period);
    $display("watchdog: stopped after %0d cycles", limit);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
