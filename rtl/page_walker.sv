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

  localparam int T = THREADS;
  localparam int STAGES = 4;      // pointers kept for walk-cache fills until their walk ends

  typedef enum logic [2:0] {
    THREAD_IDLE   = 3'd0,
    THREAD_START  = 3'd1,   // context read, walk-cache result due
    THREAD_READ   = 3'd2,   // PTE read to issue
    THREAD_WAIT   = 3'd3,   // PTE read outstanding
    THREAD_FINISH = 3'd4,   // result to report
    THREAD_DRAIN  = 3'd5    // walk-cache fills to send
  } thread_state_t;

  function automatic logic [T-1:0] first_thread(logic [T-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [2:0] encode_thread(logic [T-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int t = 0; t < T; t++) begin
      if (onehot[t]) begin
        index = index | 3'(t);
      end
    end
    return index;
  endfunction

  function automatic logic [STAGES-1:0] first_stage(logic [STAGES-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic asid_in_scope(shootdown_scope_t scope, logic [15:0] asid);
    return (scope.scope == SCOPE_ALL) || (scope.scope == 2'd3) || (asid == scope.asid);
  endfunction

  // THREADS
  thread_state_t [T-1:0] state_q;
  logic [T-1:0][3:0]     id_q;
  logic [T-1:0][15:0]    asid_q;
  logic [T-1:0][35:0]    vpn_q;
  logic [T-1:0]          bank_q;
  logic [T-1:0][2:0]     level_q;
  logic [T-1:0][35:0]    table_q;      // table to read, then the leaf
  fault_cause_t [T-1:0]  cause_q;
  perm_t [T-1:0]         perm_q;
  logic [T-1:0]          page_2m_q;
  logic [T-1:0]          fenced_q;
  logic [T-1:0]          level2_q;     // level-2 event owed

  // OUTSTANDING READS
  logic [T-1:0] outstanding;
  logic         ar_valid;
  logic [2:0]   ar_id;
  logic [47:0]  ar_addr;

  assign axi_arvalid = ar_valid;
  assign axi_arid    = ar_id;
  assign axi_araddr  = ar_addr;
  assign axi_rready  = core_open;

  // SHOOTDOWN FENCE
  logic [T-1:0] thread_in_scope;
  logic [T-1:0] fence_now;
  logic [T-1:0] fenced;
  logic         issue_in_scope;

  always_comb begin
    for (int t = 0; t < T; t++) begin
      thread_in_scope[t] = asid_in_scope(sd_scope, asid_q[t]);
      fence_now[t]       = fence_pulse && thread_in_scope[t] && (state_q[t] != THREAD_IDLE);
      fenced[t]          = fenced_q[t] || fence_now[t];
    end
    issue_in_scope = asid_in_scope(sd_scope, issue_asid);
  end

  // TAKE
  // A thread whose ID still has a read outstanding from before a core reset waits for that beat
  logic [T-1:0] free_thread;
  logic [T-1:0] take_thread;
  logic         start_valid;

  always_comb begin
    for (int t = 0; t < T; t++) begin
      free_thread[t] = (state_q[t] == THREAD_IDLE) && !outstanding[t] && !(ar_valid && (ar_id == 3'(t)));
    end
    take_thread = issue_valid ? first_thread(free_thread) : '0;
    start_valid = issue_start_valid && !(fence_pulse && issue_in_scope);
  end

  assign issue_take      = |take_thread;
  assign ctx_asid        = issue_asid;
  assign wc_lookup_valid = issue_take && !start_valid;
  assign wc_lookup_asid  = issue_asid;
  assign wc_lookup_vpn   = issue_vpn;

  // READ BEATS
  logic        beat_valid;
  logic [2:0]  beat_id;
  logic [4:0]  beat_flags;
  logic [43:0] beat_ppn;
  logic        beat_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id    <= axi_rid;
    beat_flags <= axi_rdata[4:0];
    beat_ppn   <= axi_rdata[53:10];
    beat_error <= axi_rresp != 2'b00;
  end

  // PTE CHECKS
  // A beat for a thread that is not waiting is discarded (a read issued before a core reset)
  logic [T-1:0] beat_thread;
  logic [2:0]   beat_level;
  fault_cause_t beat_cause;
  logic         beat_leaf;
  logic         pte_valid;
  logic         pte_read;
  logic         pte_write;
  logic         pte_execute;

  assign pte_valid   = beat_flags[0];
  assign pte_read    = beat_flags[1];
  assign pte_write   = beat_flags[2];
  assign pte_execute = beat_flags[3];
  assign beat_leaf   = pte_read || pte_execute;

  always_comb begin
    beat_level = '0;
    for (int t = 0; t < T; t++) begin
      beat_thread[t] = beat_valid && (beat_id == 3'(t)) && (state_q[t] == THREAD_WAIT);
      if (beat_id == 3'(t)) begin
        beat_level = level_q[t];
      end
    end
    if (beat_error) begin
      beat_cause = FAULT_BUS_ERROR;
    end else if (!pte_valid) begin
      beat_cause = FAULT_INVALID;
    end else if (pte_write && !pte_read) begin
      beat_cause = FAULT_WRITE_ONLY;
    end else if (beat_leaf && (beat_level >= 3'd3)) begin
      beat_cause = FAULT_LEAF_LEVEL;
    end else if (!beat_leaf && (beat_level == 3'd1)) begin
      beat_cause = FAULT_POINTER_L1;
    end else if (beat_ppn[43:36] != '0) begin
      beat_cause = FAULT_HIGH_PPN;
    end else if (beat_leaf && (beat_level == 3'd2) && (beat_ppn[8:0] != '0)) begin
      beat_cause = FAULT_MISALIGNED;
    end else begin
      beat_cause = FAULT_NONE;
    end
  end

  // READ ISSUE
  logic [T-1:0] read_request;
  logic [T-1:0] read_grant;
  logic         ar_load;

  always_comb begin
    for (int t = 0; t < T; t++) begin
      read_request[t] = (state_q[t] == THREAD_READ) && !level2_q[t];
    end
    ar_load    = !ar_valid || axi_arready;
    read_grant = ar_load ? first_thread(read_request) : '0;
  end

  // A core reset withdraws the address. The outstanding flags keep running through it, so an address
  // taken in the reset cycle is still flagged and its beat discarded later.
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= |read_grant;
    end
  end

  always_ff @(posedge clk) begin
    logic [35:0] read_table;
    logic [2:0]  read_level;
    logic [35:0] read_vpn;
    logic [8:0]  read_index;
    read_table = '0;
    read_level = '0;
    read_vpn   = '0;
    for (int t = 0; t < T; t++) begin
      if (read_grant[t]) begin
        read_table = read_table | table_q[t];
        read_level = read_level | level_q[t];
        read_vpn   = read_vpn | vpn_q[t];
      end
    end
    case (read_level)
      3'd4:    read_index = read_vpn[35:27];
      3'd3:    read_index = read_vpn[26:18];
      3'd2:    read_index = read_vpn[17:9];
      default: read_index = read_vpn[8:0];
    endcase
    if (|read_grant) begin
      ar_id   <= encode_thread(read_grant);
      ar_addr <= {read_table, read_index, 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < T; t++) begin
      if (power_on) begin
        outstanding[t] <= 1'b0;
      end else if (ar_valid && axi_arready && (ar_id == 3'(t))) begin
        outstanding[t] <= 1'b1;
      end else if (axi_rvalid && axi_rready && (axi_rid == 3'(t))) begin
        outstanding[t] <= 1'b0;
      end
    end
  end

  // LEVEL-2 EVENTS
  logic [T-1:0] level2_grant;

  assign level2_grant = first_thread(level2_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      level2_valid <= 1'b0;
    end else begin
      level2_valid <= |level2_q;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0]  grant_id;
    logic        grant_leaf;
    logic [35:0] grant_table;
    grant_id    = '0;
    grant_leaf  = 1'b0;
    grant_table = '0;
    for (int t = 0; t < T; t++) begin
      if (level2_grant[t]) begin
        grant_id    = grant_id | id_q[t];
        grant_leaf  = grant_leaf | (state_q[t] == THREAD_FINISH);
        grant_table = grant_table | table_q[t];
      end
    end
    level2_id   <= grant_id;
    level2_leaf <= grant_leaf;
    level2_ppn  <= grant_table;
  end

  // FINISH: DONE EVENT, BANK FILL, FAULT RECORD
  // One fill register serves both banks, and a walk finishes with a fill only while it is empty.
  logic         fill_busy;
  logic         fill_bank;
  fill_t        fill_row;
  logic [T-1:0] faulted;
  logic [T-1:0] finish_request;
  logic [T-1:0] finish_grant;
  logic         finish_fault;
  logic         finish_fill;

  always_comb begin
    for (int t = 0; t < T; t++) begin
      faulted[t]        = cause_q[t] != FAULT_NONE;
      finish_request[t] = (state_q[t] == THREAD_FINISH) && !level2_q[t] && (faulted[t] || fenced[t] || !fill_busy);
    end
    finish_grant = first_thread(finish_request);
    finish_fault = |(finish_grant & faulted);
    finish_fill  = |finish_grant && !finish_fault && !(|(finish_grant & fenced));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid  <= 1'b0;
      fault_event <= 1'b0;
    end else begin
      done_valid  <= |finish_grant;
      fault_event <= finish_fault;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0]   grant_id;
    logic [15:0]  grant_asid;
    logic [35:0]  grant_vpn;
    logic [35:0]  grant_table;
    logic [2:0]   grant_level;
    fault_cause_t grant_cause;
    perm_t        grant_perm;
    logic         grant_page_2m;
    logic         grant_bank;
    grant_id      = '0;
    grant_asid    = '0;
    grant_vpn     = '0;
    grant_table   = '0;
    grant_level   = '0;
    grant_cause   = FAULT_NONE;
    grant_perm    = '0;
    grant_page_2m = 1'b0;
    grant_bank    = 1'b0;
    for (int t = 0; t < T; t++) begin
      if (finish_grant[t]) begin
        grant_id      = grant_id | id_q[t];
        grant_asid    = grant_asid | asid_q[t];
        grant_vpn     = grant_vpn | vpn_q[t];
        grant_table   = grant_table | table_q[t];
        grant_level   = grant_level | level_q[t];
        grant_cause   = fault_cause_t'(grant_cause | cause_q[t]);
        grant_perm    = grant_perm | perm_q[t];
        grant_page_2m = grant_page_2m | page_2m_q[t];
        grant_bank    = grant_bank | bank_q[t];
      end
    end

    // Done event
    done_id      <= grant_id;
    done_ppn     <= finish_fault ? '0 : grant_table;
    done_perm    <= finish_fault ? '0 : grant_perm;
    done_page_2m <= grant_page_2m && !finish_fault;
    done_fault   <= finish_fault;
    done_fill    <= finish_fill;

    // Fault record
    fault_cause <= grant_cause;
    fault_level <= grant_level;
    fault_asid  <= grant_asid;
    fault_vpn   <= grant_vpn;

    // Bank fill
    if (finish_fill) begin
      fill_bank               <= grant_bank;
      fill_row.from_walk      <= 1'b1;
      fill_row.id             <= grant_id;
      fill_row.row.kind       <= grant_page_2m ? ENTRY_2M : ENTRY_4K;
      fill_row.row.vpn        <= grant_vpn;
      fill_row.row.asid       <= grant_asid;
      fill_row.row.ppn        <= grant_table;
      fill_row.row.perm       <= grant_perm;
      fill_row.row.promoted   <= 1'b0;
      fill_row.row.parity_tag <= ^{grant_page_2m ? ENTRY_2M : ENTRY_4K, grant_vpn, grant_asid};
      fill_row.row.parity_data <= ^{grant_table, grant_perm, 1'b0};
    end
  end

  // A shootdown drops a waiting fill in its scope, and the miss queue ends that leader's hold itself
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_busy <= 1'b0;
    end else if (finish_fill) begin
      fill_busy <= 1'b1;
    end else if (fill_busy && fill_ready[fill_bank]) begin
      fill_busy <= 1'b0;
    end else if (fence_pulse && asid_in_scope(sd_scope, fill_row.row.asid)) begin
      fill_busy <= 1'b0;
    end
  end

  assign fill_valid[0] = fill_busy && !fill_bank;
  assign fill_valid[1] = fill_busy && fill_bank;
  assign fill[0]       = fill_row;
  assign fill[1]       = fill_row;

  // WALK-CACHE FILLS
  // Pointers wait here and go out only once their walk has ended without a fault or a fence.
  // A pointer read while every stage is in use is not kept, which costs a later walk a read.
  logic [STAGES-1:0]       stage_valid;
  logic [STAGES-1:0]       stage_ready;   // walk ended cleanly
  logic [STAGES-1:0][2:0]  stage_thread;
  logic [STAGES-1:0][2:0]  stage_level;
  logic [STAGES-1:0][35:0] stage_ppn;
  logic [STAGES-1:0]       stage_free;
  logic [STAGES-1:0]       stage_send;
  logic                    stage_keep;
  logic [T-1:0]            thread_staged;

  always_comb begin
    for (int t = 0; t < T; t++) begin
      thread_staged[t] = 1'b0;
      for (int s = 0; s < STAGES; s++) begin
        if (stage_valid[s] && (stage_thread[s] == 3'(t))) begin
          thread_staged[t] = 1'b1;
        end
      end
    end
    stage_free = first_stage(~stage_valid);
    stage_send = first_stage(stage_valid & stage_ready);
    stage_keep = |beat_thread && (beat_cause == FAULT_NONE) && !beat_leaf && !(|(beat_thread & fenced));
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      logic [T-1:0] owner;
      owner = '0;
      owner[stage_thread[s]] = 1'b1;
      if (reset) begin
        stage_valid[s] <= 1'b0;
      end else if (stage_valid[s]) begin
        if (stage_send[s] || |(owner & fence_now)) begin
          stage_valid[s] <= 1'b0;
        end else if (|(owner & finish_grant)) begin
          stage_valid[s] <= finish_fill;
          stage_ready[s] <= 1'b1;
        end
      end else if (stage_free[s] && stage_keep) begin
        stage_valid[s]  <= 1'b1;
        stage_ready[s]  <= 1'b0;
        stage_thread[s] <= beat_id;
        stage_level[s]  <= beat_level;
        stage_ppn[s]    <= beat_ppn[35:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wc_fill_valid <= 1'b0;
    end else begin
      wc_fill_valid <= |stage_send;
    end
  end

  always_ff @(posedge clk) begin
    logic [2:0]  send_thread;
    logic [2:0]  send_level;
    logic [35:0] send_ppn;
    send_thread = '0;
    send_level  = '0;
    send_ppn    = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_send[s]) begin
        send_thread = send_thread | stage_thread[s];
        send_level  = send_level | stage_level[s];
        send_ppn    = send_ppn | stage_ppn[s];
      end
    end
    wc_fill_level <= send_level;
    wc_fill_asid  <= asid_q[send_thread];
    wc_fill_vpn   <= vpn_q[send_thread];
    wc_fill_ppn   <= send_ppn;
  end

  // THREAD STATE
  always_ff @(posedge clk) begin
    for (int t = 0; t < T; t++) begin
      if (reset) begin
        state_q[t]  <= THREAD_IDLE;
        level2_q[t] <= 1'b0;
        fenced_q[t] <= 1'b0;
      end else begin
        if (fence_now[t]) begin
          fenced_q[t] <= 1'b1;
        end
        if (level2_grant[t]) begin
          level2_q[t] <= 1'b0;
        end
        case (state_q[t])
          THREAD_IDLE: begin
            if (take_thread[t]) begin
              state_q[t]  <= THREAD_START;
              fenced_q[t] <= fence_pulse && issue_in_scope;
            end
          end

          // Deepest start: the queue's level-1 table, else the walk cache, else the root
          THREAD_START: begin
            if (cause_q[t] != FAULT_NONE) begin
              state_q[t] <= THREAD_FINISH;
            end else if (wc_result_valid && (wc_result_level != 3'd0)) begin
              state_q[t]  <= THREAD_READ;
              level2_q[t] <= wc_result_level == 3'd1;
            end else begin
              state_q[t]  <= THREAD_READ;
              level2_q[t] <= level_q[t] == 3'd1;
            end
          end

          THREAD_READ: begin
            if (read_grant[t]) begin
              state_q[t] <= THREAD_WAIT;
            end
          end

          THREAD_WAIT: begin
            if (beat_thread[t]) begin
              if (beat_cause != FAULT_NONE) begin
                state_q[t] <= THREAD_FINISH;
              end else if (beat_leaf) begin
                state_q[t]  <= THREAD_FINISH;
                level2_q[t] <= beat_level == 3'd2;
              end else begin
                state_q[t]  <= THREAD_READ;
                level2_q[t] <= beat_level == 3'd2;
              end
            end
          end

          THREAD_FINISH: begin
            if (finish_grant[t]) begin
              state_q[t]  <= (finish_fill && thread_staged[t]) ? THREAD_DRAIN : THREAD_IDLE;
              fenced_q[t] <= 1'b0;
            end
          end

          THREAD_DRAIN: begin
            if (!thread_staged[t] || fence_now[t]) begin
              state_q[t]  <= THREAD_IDLE;
              fenced_q[t] <= 1'b0;
            end
          end

          default: state_q[t] <= THREAD_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < T; t++) begin
      if (take_thread[t]) begin
        id_q[t]      <= issue_id;
        asid_q[t]    <= issue_asid;
        vpn_q[t]     <= issue_vpn;
        bank_q[t]    <= issue_bank;
        table_q[t]   <= start_valid ? issue_start_ppn : ctx_root;
        level_q[t]   <= !ctx_hit ? 3'd0 : (start_valid ? 3'd1 : 3'd4);
        cause_q[t]   <= ctx_hit ? FAULT_NONE : FAULT_NO_CONTEXT;
        page_2m_q[t] <= 1'b0;
      end else if ((state_q[t] == THREAD_START) && (cause_q[t] == FAULT_NONE)
                   && wc_result_valid && (wc_result_level != 3'd0)) begin
        table_q[t] <= wc_result_ppn;
        level_q[t] <= wc_result_level;
      end else if (beat_thread[t]) begin
        cause_q[t] <= beat_cause;
        if (beat_cause == FAULT_NONE) begin
          table_q[t]   <= beat_ppn[35:0];
          perm_q[t]    <= {beat_flags[4], pte_execute, pte_write, pte_read};
          page_2m_q[t] <= beat_leaf && (beat_level == 3'd2);
          if (!beat_leaf) begin
            level_q[t] <= beat_level - 3'd1;
          end
        end
      end
    end
  end

  // EVENTS AND ACTIVITY
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_event <= 1'b0;
    end else begin
      walk_event <= issue_take;
    end
  end

  always_comb begin
    fenced_busy = 1'b0;
    busy        = |outstanding || ar_valid || beat_valid || level2_valid || done_valid || fill_busy
                || |stage_valid || wc_fill_valid || walk_event || fault_event;
    for (int t = 0; t < T; t++) begin
      if (fenced_q[t] && (state_q[t] != THREAD_IDLE) && (state_q[t] != THREAD_DRAIN)) begin
        fenced_busy = 1'b1;
      end
      if (state_q[t] != THREAD_IDLE) begin
        busy = 1'b1;
      end
    end
  end

endmodule
