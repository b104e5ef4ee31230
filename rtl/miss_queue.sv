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

  localparam int N = MQ_DEPTH;

  typedef enum logic [3:0] {
    STATE_FREE    = 4'd0,
    STATE_WAITING = 4'd1,   // leader not yet taken by a thread
    STATE_WALKING = 4'd2,   // leader walking, not past level 2
    STATE_WALKED  = 4'd3,   // leader walking, past level 2
    STATE_FILLING = 4'd4,   // leader done, its fill not yet retired
    STATE_HOLD3   = 4'd5,
    STATE_HOLD2   = 4'd6,
    STATE_HOLD1   = 4'd7,
    STATE_HOLD0   = 4'd8,   // hold over, freed once its answer is out
    STATE_PAGE    = 4'd9,   // follower of a leader on the same page
    STATE_REGION  = 4'd10,  // follower of a leader in the same 2 MB region
    STATE_ANSWER  = 4'd11   // follower with its answer ready
  } entry_state_t;

  typedef enum logic [1:0] {
    JOIN_NEW    = 2'd0,
    JOIN_PAGE   = 2'd1,
    JOIN_REGION = 2'd2,
    JOIN_ANSWER = 2'd3
  } join_t;

  function automatic logic [N-1:0] first_one(logic [N-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [3:0] encode(logic [N-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [4:0] count_ones(logic [N-1:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < N; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic same_region(lookup_key_t a, logic [15:0] asid, logic [35:0] vpn);
    return (a.asid == asid) && (a.vpn[35:9] == vpn[35:9]);
  endfunction

  // ENTRIES
  entry_state_t [N-1:0]   state_q;
  logic [N-1:0]           pend_q;       // leader: its own answer is owed
  logic [N-1:0]           trusted_q;    // waiting: start valid, walking: level-2 pointer may seed followers
  logic [N-1:0][3:0]      link_q;
  logic [N-1:0][1:0]      port_q;
  logic [N-1:0][5:0]      tag_q;
  logic [N-1:0][15:0]     asid_q;
  logic [N-1:0][35:0]     vpn_q;
  logic [N-1:0][35:0]     ppn_q;        // start table while waiting, answer once done
  perm_t [N-1:0]          perm_q;
  logic [N-1:0]           page_2m_q;
  logic [N-1:0]           fault_q;
  logic [N-1:0][N-1:0]    older_q;      // [i][j], i < j: entry i was allocated before entry j

  logic [N-1:0] live;
  logic [N-1:0] waiting;
  logic [N-1:0] walking;
  logic [N-1:0] finished;
  logic [N-1:0] leader;
  logic [N-1:0] region_follower;
  logic [N-1:0] entry_in_scope;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      live[i]            = state_q[i] != STATE_FREE;
      waiting[i]         = state_q[i] == STATE_WAITING;
      walking[i]         = state_q[i] == STATE_WALKING;
      finished[i]        = (state_q[i] >= STATE_FILLING) && (state_q[i] <= STATE_HOLD0);
      leader[i]          = (state_q[i] != STATE_FREE) && (state_q[i] <= STATE_HOLD0);
      region_follower[i] = state_q[i] == STATE_REGION;
      entry_in_scope[i]        = (sd_scope.scope == SCOPE_ALL) || (sd_scope.scope == 2'd3) || (asid_q[i] == sd_scope.asid);
    end
  end

  // EVENTS AS ENTRY VECTORS
  logic [N-1:0] take_now;
  logic [N-1:0] level2_now;
  logic [N-1:0] done_now;
  logic [N-1:0] retire_now;
  logic [N-1:0] clear_start;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      take_now[i]    = issue_valid && issue_take && (issue_id == 4'(i));
      level2_now[i]  = level2_valid && (level2_id == 4'(i));
      done_now[i]    = done_valid && (done_id == 4'(i));
      retire_now[i]  = (fill_retire[0] && (fill_retire_id[0] == 4'(i))) || (fill_retire[1] && (fill_retire_id[1] == 4'(i)));
      clear_start[i] = inval_pulse && entry_in_scope[i];
    end
  end

  // CYCLE 3: MISSES FROM THE BANKS
  logic [1:0]        r_valid;
  lookup_key_t [1:0] r_key;
  logic [1:0]        r_walk_hit;
  logic [1:0][35:0]  r_walk_ppn;

  assign r_valid    = s3_valid & ~s3_hit & ~s3_vb_hit;
  assign r_key      = s3_key;
  assign r_walk_hit = s3_walk_hit;
  assign r_walk_ppn = s3_walk_ppn;

  // CYCLE 4: MISSES BEING ALLOCATED
  logic [1:0]           a_valid;
  lookup_key_t [1:0]    a_key;
  logic [1:0]           a_walk_hit;
  logic [1:0][35:0]     a_walk_ppn;
  logic [1:0][N-1:0]    a_region;
  logic [1:0][N-1:0]    a_page;
  logic                 a_cross;

  // Free entries for this cycle's allocations
  logic [N-1:0]      free_first;
  logic [N-1:0]      free_second;
  logic [1:0][N-1:0] allocate;

  always_comb begin
    free_first  = first_one(~live);
    free_second = first_one(~live & ~free_first);
    allocate[0] = a_valid[0] ? free_first : '0;
    allocate[1] = a_valid[1] ? (a_valid[0] ? free_second : free_first) : '0;
  end

  // Key compare against the entries and the allocations of this cycle
  // The compare is a whole stage ahead of the join decision, because the 52-bit compare over
  // 16 entries and two keys with the rule priority behind it does not fit one cycle.
  logic [1:0][N-1:0] r_region;
  logic [1:0][N-1:0] r_page;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < N; i++) begin
        r_region[b][i] = live[i] && same_region(r_key[b], asid_q[i], vpn_q[i]);
        r_page[b][i]   = r_region[b][i] && (r_key[b].vpn[8:0] == vpn_q[i][8:0]);
      end
      for (int k = 0; k < 2; k++) begin
        if (same_region(r_key[b], a_key[k].asid, a_key[k].vpn)) begin
          r_region[b] = r_region[b] | allocate[k];
          if (r_key[b].vpn[8:0] == a_key[k].vpn[8:0]) begin
            r_page[b] = r_page[b] | allocate[k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= '0;
    end else begin
      a_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_key      <= r_key;
    a_walk_hit <= r_walk_hit;
    a_walk_ppn <= r_walk_ppn;
    a_region   <= r_region;
    a_page     <= r_page;
    a_cross    <= same_region(r_key[0], r_key[1].asid, r_key[1].vpn);
  end

  // JOIN RULES
  logic [1:0]        join_new;
  join_t [1:0]       join_kind;
  logic [1:0][N-1:0] join_leader;

  always_comb begin
    logic first_is_new;
    first_is_new = 1'b0;
    for (int b = 0; b < 2; b++) begin
      logic [N-1:0] rule_page;
      logic [N-1:0] rule_walking;
      logic [N-1:0] rule_two_meg;
      logic [N-1:0] rule_waiting;
      rule_page    = a_page[b] & leader;
      rule_walking = a_region[b] & walking & ~level2_now;
      rule_two_meg = a_region[b] & finished & page_2m_q & ~fault_q;
      rule_waiting = a_region[b] & waiting;
      join_leader[b] = '0;
      join_kind[b]   = JOIN_NEW;
      if (|rule_page) begin
        join_kind[b]   = JOIN_PAGE;
        join_leader[b] = first_one(rule_page);
      end else if (|rule_walking) begin
        join_kind[b]   = JOIN_REGION;
        join_leader[b] = first_one(rule_walking);
      end else if (|rule_two_meg) begin
        join_kind[b]   = JOIN_ANSWER;
        join_leader[b] = first_one(rule_two_meg);
      end else if (|rule_waiting) begin
        join_kind[b]   = JOIN_REGION;
        join_leader[b] = first_one(rule_waiting);
      end else if ((b == 1) && a_valid[0] && first_is_new && a_cross) begin
        join_kind[b]   = JOIN_REGION;
        join_leader[b] = allocate[0];
      end
      join_new[b]  = join_kind[b] == JOIN_NEW;
      first_is_new = join_new[0];
    end
  end

  // Answer of a join on a finished leader, or on one that finishes in this cycle
  logic [1:0]        join_answered;
  logic [1:0][35:0]  join_ppn;
  perm_t [1:0]       join_perm;
  logic [1:0]        join_page_2m;
  logic [1:0]        join_fault;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic        from_done;
      logic [35:0] source_ppn;
      perm_t       source_perm;
      logic        source_page_2m;
      logic        source_fault;
      from_done      = |(join_leader[b] & done_now);
      source_ppn     = '0;
      source_perm    = '0;
      source_page_2m = 1'b0;
      source_fault   = 1'b0;
      for (int i = 0; i < N; i++) begin
        if (join_leader[b][i]) begin
          source_ppn     = source_ppn | ppn_q[i];
          source_perm    = source_perm | perm_q[i];
          source_page_2m = source_page_2m | page_2m_q[i];
          source_fault   = source_fault | fault_q[i];
        end
      end
      if (from_done) begin
        source_ppn     = done_ppn;
        source_perm    = done_perm;
        source_page_2m = done_page_2m;
        source_fault   = done_fault;
      end
      join_answered[b] = (join_kind[b] == JOIN_ANSWER) || from_done
                       || ((join_kind[b] == JOIN_PAGE) && |(join_leader[b] & finished));
      join_fault[b]    = source_fault;
      join_page_2m[b]  = source_page_2m && !source_fault;
      join_perm[b]     = source_fault ? '0 : source_perm;
      if (source_fault) begin
        join_ppn[b] = '0;
      end else if (source_page_2m) begin
        join_ppn[b] = {source_ppn[35:9], a_key[b].vpn[8:0]};
      end else begin
        join_ppn[b] = source_ppn;
      end
    end
  end

  // ANSWER SELECT
  logic [N-1:0] answer_ready;
  logic [N-1:0] answer_pick;
  logic [3:0]   answer_last;

  always_comb begin
    logic [N-1:0] after_last;
    for (int i = 0; i < N; i++) begin
      answer_ready[i] = (state_q[i] == STATE_ANSWER) || (finished[i] && pend_q[i]);
      after_last[i]   = 4'(i) > answer_last;
    end
    if (|(answer_ready & after_last)) begin
      answer_pick = first_one(answer_ready & after_last);
    end else begin
      answer_pick = first_one(answer_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid   <= 1'b0;
      answer_last <= '0;
    end else begin
      rsp_valid <= |answer_ready;
      if (|answer_ready) begin
        answer_last <= encode(answer_pick);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0]  pick_port;
    logic [5:0]  pick_tag;
    logic [35:0] pick_ppn;
    perm_t       pick_perm;
    logic        pick_page_2m;
    logic        pick_fault;
    pick_port    = '0;
    pick_tag     = '0;
    pick_ppn     = '0;
    pick_perm    = '0;
    pick_page_2m = 1'b0;
    pick_fault   = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (answer_pick[i]) begin
        pick_port    = pick_port | port_q[i];
        pick_tag     = pick_tag | tag_q[i];
        pick_ppn     = pick_ppn | ppn_q[i];
        pick_perm    = pick_perm | perm_q[i];
        pick_page_2m = pick_page_2m | page_2m_q[i];
        pick_fault   = pick_fault | fault_q[i];
      end
    end
    rsp_port    <= pick_port;
    rsp.tag     <= pick_tag;
    rsp.ppn     <= pick_ppn;
    rsp.perm    <= pick_perm;
    rsp.page_2m <= pick_page_2m;
    rsp.fault   <= pick_fault;
  end

  // ISSUE: OLDEST WAITING LEADER
  // After a take the offer drops for one cycle, so the next one is chosen from the updated states
  logic [N-1:0] oldest;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      logic [N-1:0] older_than_i;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          older_than_i[j] = older_q[j][i];
        end else if (j > i) begin
          older_than_i[j] = ~older_q[i][j];
        end else begin
          older_than_i[j] = 1'b0;
        end
      end
      oldest[i] = waiting[i] && !(|(waiting & older_than_i));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= |oldest && !(issue_valid && issue_take);
    end
  end

  always_ff @(posedge clk) begin
    logic [15:0] pick_asid;
    logic [35:0] pick_vpn;
    logic        pick_start;
    logic [35:0] pick_ppn;
    pick_asid  = '0;
    pick_vpn   = '0;
    pick_start = 1'b0;
    pick_ppn   = '0;
    for (int i = 0; i < N; i++) begin
      if (oldest[i]) begin
        pick_asid  = pick_asid | asid_q[i];
        pick_vpn   = pick_vpn | vpn_q[i];
        pick_start = pick_start | (trusted_q[i] && !clear_start[i]);
        pick_ppn   = pick_ppn | ppn_q[i];
      end
    end
    issue_id          <= encode(oldest);
    issue_asid        <= pick_asid;
    issue_vpn         <= pick_vpn;
    issue_bank        <= pick_vpn[0];
    issue_start_valid <= pick_start;
    issue_start_ppn   <= pick_ppn;
  end

  // ENTRY STATE
  // A region follower set free by a level-2 pointer inherits the pointer only from a leader that no
  // shootdown has fenced.
  logic level2_trusted;

  always_comb begin
    level2_trusted = 1'b0;
    for (int i = 0; i < N; i++) begin
      if (level2_now[i]) begin
        level2_trusted = trusted_q[i] && !clear_start[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      logic link_done;
      logic link_level2;
      link_done   = done_valid && (link_q[i] == done_id);
      link_level2 = level2_valid && !level2_leaf && (link_q[i] == level2_id);

      // Walk results
      if ((state_q[i] == STATE_WALKING || state_q[i] == STATE_WALKED) && done_now[i]) begin
        ppn_q[i]     <= done_fault ? '0 : (done_page_2m ? {done_ppn[35:9], vpn_q[i][8:0]} : done_ppn);
        perm_q[i]    <= done_fault ? '0 : done_perm;
        page_2m_q[i] <= done_page_2m && !done_fault;
        fault_q[i]   <= done_fault;
      end
      if ((state_q[i] == STATE_PAGE || state_q[i] == STATE_REGION) && link_done) begin
        ppn_q[i]     <= done_fault ? '0 : (done_page_2m ? {done_ppn[35:9], vpn_q[i][8:0]} : done_ppn);
        perm_q[i]    <= done_fault ? '0 : done_perm;
        page_2m_q[i] <= done_page_2m && !done_fault;
        fault_q[i]   <= done_fault;
      end else if ((state_q[i] == STATE_REGION) && link_level2) begin
        ppn_q[i] <= level2_ppn;
      end

      // Trust of the start and of the level-2 pointer
      if (take_now[i]) begin
        trusted_q[i] <= !clear_start[i];
      end else if (clear_start[i]) begin
        trusted_q[i] <= 1'b0;
      end else if ((state_q[i] == STATE_REGION) && link_level2 && !link_done) begin
        trusted_q[i] <= level2_trusted;
      end

      // New entries
      for (int b = 0; b < 2; b++) begin
        if (allocate[b][i]) begin
          port_q[i]    <= a_key[b].port;
          tag_q[i]     <= a_key[b].tag;
          asid_q[i]    <= a_key[b].asid;
          vpn_q[i]     <= a_key[b].vpn;
          link_q[i]    <= encode(join_leader[b]);
          trusted_q[i] <= a_walk_hit[b];
          if (join_answered[b]) begin
            ppn_q[i]     <= join_ppn[b];
            perm_q[i]    <= join_perm[b];
            page_2m_q[i] <= join_page_2m[b];
            fault_q[i]   <= join_fault[b];
          end else begin
            ppn_q[i] <= a_walk_ppn[b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset) begin
        state_q[i] <= STATE_FREE;
        pend_q[i]  <= 1'b0;
      end else if (allocate[0][i] || allocate[1][i]) begin
        if (allocate[0][i]) begin
          state_q[i] <= join_answered[0] ? STATE_ANSWER
                      : (join_kind[0] == JOIN_PAGE) ? STATE_PAGE
                      : (join_kind[0] == JOIN_REGION) ? STATE_REGION
                      : STATE_WAITING;
        end else begin
          state_q[i] <= join_answered[1] ? STATE_ANSWER
                      : (join_kind[1] == JOIN_PAGE) ? STATE_PAGE
                      : (join_kind[1] == JOIN_REGION) ? STATE_REGION
                      : STATE_WAITING;
        end
      end else begin
        if (answer_pick[i]) begin
          pend_q[i] <= 1'b0;
        end
        case (state_q[i])
          STATE_WAITING: begin
            if (take_now[i]) begin
              state_q[i] <= STATE_WALKING;
            end
          end
          STATE_WALKING, STATE_WALKED: begin
            if (done_now[i]) begin
              state_q[i] <= (done_fill && !clear_start[i]) ? STATE_FILLING : STATE_HOLD3;
              pend_q[i]  <= 1'b1;
            end else if (level2_now[i]) begin
              state_q[i] <= STATE_WALKED;
            end
          end
          // A shootdown drops an in-scope fill that has not reached its bank, so it ends the wait
          STATE_FILLING: begin
            if (retire_now[i] || clear_start[i]) begin
              state_q[i] <= STATE_HOLD3;
            end
          end
          STATE_HOLD3: state_q[i] <= STATE_HOLD2;
          STATE_HOLD2: state_q[i] <= STATE_HOLD1;
          STATE_HOLD1: state_q[i] <= STATE_HOLD0;
          STATE_HOLD0: begin
            if (!pend_q[i] || answer_pick[i]) begin
              state_q[i] <= STATE_FREE;
            end
          end
          STATE_PAGE: begin
            if (done_valid && (link_q[i] == done_id)) begin
              state_q[i] <= STATE_ANSWER;
            end
          end
          STATE_REGION: begin
            if (done_valid && (link_q[i] == done_id)) begin
              state_q[i] <= STATE_ANSWER;
            end else if (level2_valid && !level2_leaf && (link_q[i] == level2_id)) begin
              state_q[i] <= STATE_WAITING;
            end
          end
          STATE_ANSWER: begin
            if (answer_pick[i]) begin
              state_q[i] <= STATE_FREE;
            end
          end
          default: state_q[i] <= STATE_FREE;
        endcase
      end
    end
  end

  // AGE ORDER
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (allocate[1][j]) begin
          older_q[i][j] <= 1'b1;
        end else if (allocate[1][i]) begin
          older_q[i][j] <= 1'b0;
        end else if (allocate[0][j]) begin
          older_q[i][j] <= 1'b1;
        end else if (allocate[0][i]) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end
  end

  // CREDIT
  // Counts every entry in use, freed ones until the cycle after, and the misses of cycles 3 and 4
  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 5'(N);
    end else begin
      free_count <= 5'(N) - count_ones(live) - 5'(a_valid[0]) - 5'(a_valid[1]) - 5'(r_valid[0]) - 5'(r_valid[1]);
    end
  end

  assign busy = |live || |r_valid || |a_valid || issue_valid || rsp_valid;

endmodule
