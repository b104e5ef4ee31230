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

  function automatic logic [N-1:0] first_one(logic [N-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  // Lowest set bit as an index, whether any is set, and the flag of that bit, built as a tree of
  // two-way choices so that the index is ready in four levels
  typedef struct packed {
    logic       any;
    logic       flag;
    logic [3:0] index;
  } first_t;

  function automatic first_t first_of(logic [N-1:0] request, logic [N-1:0] flag);
    logic [N-1:0]      any_level;
    logic [N-1:0]      flag_level;
    logic [N-1:0][3:0] index_level;
    any_level   = request;
    flag_level  = flag;
    index_level = '0;
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < (N >> (level + 1)); k++) begin
        if (any_level[2 * k]) begin
          flag_level[k]  = flag_level[2 * k];
          index_level[k] = index_level[2 * k];
        end else begin
          flag_level[k]  = flag_level[2 * k + 1];
          index_level[k] = index_level[2 * k + 1] | 4'(1 << level);
        end
        any_level[k] = any_level[2 * k] || any_level[2 * k + 1];
      end
    end
    return '{any: any_level[0], flag: flag_level[0], index: index_level[0]};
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
  // The state is one-hot over the flags below, and an entry with none of them set is free. A follower
  // keeps only its leader's index and reads the leader's result when its answer goes out, so a leader
  // stays (lingering, no longer joinable) until every answered follower is out.
  logic [N-1:0]           waiting_q;    // leader not yet taken by a thread
  logic [N-1:0]           walking_q;    // leader walking, not past level 2
  logic [N-1:0]           walked_q;     // leader walking, past level 2
  logic [N-1:0]           filling_q;    // leader done, its fill not yet retired
  logic [N-1:0]           holding_q;    // leader done, hold running
  logic [N-1:0]           lingering_q;  // leader done, hold over, followers still to answer
  logic [N-1:0]           page_q;       // follower of a leader on the same page
  logic [N-1:0]           region_q;     // follower of a leader in the same 2 MB region
  logic [N-1:0]           answer_q;     // follower with its answer ready
  logic [N-1:0][1:0]      hold_q;       // hold cycles left
  logic [N-1:0]           pend_q;       // leader: its own answer is owed
  logic [N-1:0]           trusted_q;    // waiting: start valid, walking: level-2 pointer may seed followers
  logic [1:0]             key_in_scope; // allocated key inside the running shootdown
  logic [N-1:0][3:0]      link_q;       // leader of a follower, own index for a leader
  logic [N-1:0][1:0]      port_q;
  logic [N-1:0][5:0]      tag_q;
  logic [N-1:0][15:0]     asid_q;
  logic [N-1:0][35:0]     vpn_q;
  logic [N-1:0][35:0]     ppn_q;        // start table while waiting, leaf once done
  perm_t [N-1:0]          perm_q;
  logic [N-1:0]           page_2m_q;
  logic [N-1:0]           fault_q;
  logic [N-1:0][N-1:0]    older_q;      // [i][j], i < j: entry i was allocated before entry j

  logic [N-1:0] live;
  logic [N-1:0] walking_any;
  logic [N-1:0] finished;
  logic [N-1:0] leader;
  logic [N-1:0] entry_in_scope;   // registered

  always_comb begin
    for (int i = 0; i < N; i++) begin
      walking_any[i]    = walking_q[i] || walked_q[i];
      finished[i]       = filling_q[i] || holding_q[i];
      leader[i]         = waiting_q[i] || walking_any[i] || finished[i];
      live[i]           = leader[i] || lingering_q[i] || page_q[i] || region_q[i] || answer_q[i];
    end
  end

  // EVENTS AS ENTRY VECTORS
  logic [N-1:0] take_now;
  logic [N-1:0] level2_now;
  logic [N-1:0] done_now;
  logic [N-1:0] retire_now;
  logic [N-1:0] clear_start;
  logic [N-1:0] link_done;
  logic [N-1:0] link_level2;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      take_now[i]    = issue_valid && issue_take && (issue_id == 4'(i));
      level2_now[i]  = level2_valid && (level2_id == 4'(i));
      done_now[i]    = done_valid && (done_id == 4'(i));
      retire_now[i]  = (fill_retire[0] && (fill_retire_id[0] == 4'(i))) || (fill_retire[1] && (fill_retire_id[1] == 4'(i)));
      clear_start[i] = inval_pulse && entry_in_scope[i];
      link_done[i]   = done_valid && (link_q[i] == done_id);
      link_level2[i] = level2_valid && !level2_leaf && (link_q[i] == level2_id);
    end
  end

  // CYCLE 3: MISSES FROM THE BANKS
  logic [1:0] r_valid;

  assign r_valid = s3_valid & ~s3_hit & ~s3_vb_hit;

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
  logic [3:0]        free_index;

  always_comb begin
    free_index  = first_of(~live, '0).index;
    free_first  = first_one(~live);
    free_second = first_one(~live & ~free_first);
    allocate[0] = a_valid[0] ? free_first : '0;
    allocate[1] = a_valid[1] ? (a_valid[0] ? free_second : free_first) : '0;
  end

  // Key compare against the entries and the allocations of this cycle
  // The compare runs a whole stage ahead of the join, because the 52-bit compare over 16 entries and
  // two keys with the rule priority behind it does not fit one cycle.
  logic [1:0][N-1:0] r_region;
  logic [1:0][N-1:0] r_page;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < N; i++) begin
        r_region[b][i] = live[i] && same_region(s3_key[b], asid_q[i], vpn_q[i]);
        r_page[b][i]   = r_region[b][i] && (s3_key[b].vpn[8:0] == vpn_q[i][8:0]);
      end
      for (int k = 0; k < 2; k++) begin
        if (same_region(s3_key[b], a_key[k].asid, a_key[k].vpn)) begin
          r_region[b] = r_region[b] | allocate[k];
          if (s3_key[b].vpn[8:0] == a_key[k].vpn[8:0]) begin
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
    a_key      <= s3_key;
    a_walk_hit <= s3_walk_hit;
    a_walk_ppn <= s3_walk_ppn;
    a_region   <= r_region;
    a_page     <= r_page;
    a_cross    <= same_region(s3_key[0], s3_key[1].asid, s3_key[1].vpn);
  end

  // JOIN RULES
  // Each rule finds its first entry on its own, and the priority only chooses among the four results.
  logic [1:0]       join_new;
  logic [1:0]       join_page;
  logic [1:0]       join_answered;
  logic [1:0][3:0]  join_link;

  always_comb begin
    logic first_is_new;
    first_is_new = 1'b0;
    for (int b = 0; b < 2; b++) begin
      first_t       rule_page;
      first_t       rule_walking;
      first_t       rule_two_meg;
      first_t       rule_waiting;
      first_t       walking_first;
      first_t       walking_second;
      logic [N-1:0] walking_match;
      logic         joins_first;
      logic         skip_first;

      // The events of this cycle are checked against the chosen index only, to keep them off the search
      rule_page      = first_of(a_page[b] & leader, finished);
      rule_page.flag = rule_page.flag || (done_valid && (done_id == rule_page.index));

      // A walk passing level 2 in this cycle takes no new region followers, so its entry is skipped
      walking_match  = a_region[b] & walking_q;
      walking_first  = first_of(walking_match, '0);
      walking_second = first_of(walking_match & ~first_one(walking_match), '0);
      skip_first     = level2_valid && (level2_id == walking_first.index);
      rule_walking   = skip_first ? walking_second : walking_first;
      rule_walking.flag = rule_walking.any && done_valid && (done_id == rule_walking.index);

      rule_two_meg  = first_of(a_region[b] & finished & page_2m_q, '0);
      rule_waiting  = first_of(a_region[b] & waiting_q, '0);
      joins_first   = (b == 1) && a_valid[0] && first_is_new && a_cross;
      join_page[b]  = rule_page.any;
      if (rule_page.any) begin
        join_link[b]     = rule_page.index;
        join_answered[b] = rule_page.flag;
      end else if (rule_walking.any) begin
        join_link[b]     = rule_walking.index;
        join_answered[b] = rule_walking.flag;
      end else if (rule_two_meg.any) begin
        join_link[b]     = rule_two_meg.index;
        join_answered[b] = 1'b1;
      end else if (rule_waiting.any) begin
        join_link[b]     = rule_waiting.index;
        join_answered[b] = 1'b0;
      end else begin
        join_link[b]     = free_index;
        join_answered[b] = 1'b0;
      end
      join_new[b]  = !rule_page.any && !rule_walking.any && !rule_two_meg.any && !rule_waiting.any && !joins_first;
      first_is_new = join_new[0];
    end
  end

  // A leader that may take an answered follower in this cycle stays past its hold
  // Any finished leader of the page, or of the region with a 2 MB result, counts. That is wider than
  // the join itself, and keeps the join decision off the leader's state.
  logic [N-1:0] joined_now;

  always_comb begin
    joined_now = '0;
    for (int b = 0; b < 2; b++) begin
      if (a_valid[b]) begin
        joined_now = joined_now | a_page[b] | (a_region[b] & page_2m_q);
      end
    end
  end

  // ANSWER SELECT
  logic [N-1:0] answer_ready;
  logic [3:0]   answer_index;
  logic [N-1:0] answer_pick;
  logic [3:0]   answer_last;

  always_comb begin
    logic [N-1:0] after_last;
    first_t       next;
    first_t       wrapped;
    for (int i = 0; i < N; i++) begin
      answer_ready[i] = answer_q[i] || pend_q[i];
      after_last[i]   = 4'(i) > answer_last;
    end
    next         = first_of(answer_ready & after_last, '0);
    wrapped      = first_of(answer_ready, '0);
    answer_index = next.any ? next.index : wrapped.index;
    answer_pick  = '0;
    answer_pick[answer_index] = |answer_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid   <= 1'b0;
      answer_last <= '0;
    end else begin
      rsp_valid <= |answer_ready;
      if (|answer_ready) begin
        answer_last <= answer_index;
      end
    end
  end

  // Own fields of the picked entry, result of its leader
  always_ff @(posedge clk) begin
    logic [3:0]  source;
    logic [35:0] leaf_ppn;
    logic        leaf_page_2m;
    source       = link_q[answer_index];
    leaf_ppn     = ppn_q[source];
    leaf_page_2m = page_2m_q[source];
    rsp_port    <= port_q[answer_index];
    rsp.tag     <= tag_q[answer_index];
    rsp.ppn     <= leaf_page_2m ? {leaf_ppn[35:9], vpn_q[answer_index][8:0]} : leaf_ppn;
    rsp.perm    <= perm_q[source];
    rsp.page_2m <= leaf_page_2m;
    rsp.fault   <= fault_q[source];
  end

  // Answered followers still reading each leader
  logic [N-1:0] followers_left;

  always_comb begin
    followers_left = '0;
    for (int i = 0; i < N; i++) begin
      if (answer_q[i] && !answer_pick[i]) begin
        followers_left[link_q[i]] = 1'b1;
      end
    end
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
      oldest[i] = waiting_q[i] && !(|(waiting_q & older_than_i));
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

  // ENTRY FIELDS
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
      logic released;
      released = region_q[i] && link_level2[i] && !link_done[i];

      // Walk results and released followers
      if (walking_any[i] && done_now[i]) begin
        ppn_q[i]     <= done_fault ? '0 : done_ppn;
        perm_q[i]    <= done_fault ? '0 : done_perm;
        page_2m_q[i] <= done_page_2m && !done_fault;
        fault_q[i]   <= done_fault;
      end
      if (released) begin
        ppn_q[i]  <= level2_ppn;
        link_q[i] <= 4'(i);
      end

      // Trust of the start and of the level-2 pointer
      if (take_now[i]) begin
        trusted_q[i] <= !clear_start[i];
      end else if (clear_start[i]) begin
        trusted_q[i] <= 1'b0;
      end else if (released) begin
        trusted_q[i] <= level2_trusted;
      end

      // New entries
      for (int b = 0; b < 2; b++) begin
        if (allocate[b][i]) begin
          port_q[i]    <= a_key[b].port;
          tag_q[i]     <= a_key[b].tag;
          asid_q[i]    <= a_key[b].asid;
          vpn_q[i]     <= a_key[b].vpn;
          link_q[i]    <= join_new[b] ? 4'(i) : join_link[b];
          trusted_q[i] <= a_walk_hit[b] && !(sd_scope.active && key_in_scope[b]);
          ppn_q[i]     <= a_walk_ppn[b];
        end
      end
    end
  end

  // Scope of each entry, a cycle ahead of the pulse
  // The compare is registered, with the keys being allocated compared on their own. The scope itself is
  // held for the whole drain before the pulse, so its value of the cycle before is the one in force.

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      key_in_scope[b] = (sd_scope.scope == SCOPE_ALL) || (sd_scope.scope == 2'd3) || (a_key[b].asid == sd_scope.asid);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (allocate[0][i]) begin
        entry_in_scope[i] <= key_in_scope[0];
      end else if (allocate[1][i]) begin
        entry_in_scope[i] <= key_in_scope[1];
      end else begin
        entry_in_scope[i] <= (sd_scope.scope == SCOPE_ALL) || (sd_scope.scope == 2'd3) || (asid_q[i] == sd_scope.asid);
      end
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset) begin
        waiting_q[i]   <= 1'b0;
        walking_q[i]   <= 1'b0;
        walked_q[i]    <= 1'b0;
        filling_q[i]   <= 1'b0;
        holding_q[i]   <= 1'b0;
        lingering_q[i] <= 1'b0;
        page_q[i]      <= 1'b0;
        region_q[i]    <= 1'b0;
        answer_q[i]    <= 1'b0;
        pend_q[i]      <= 1'b0;
      end else if (allocate[0][i] || allocate[1][i]) begin
        logic b;
        b = allocate[1][i];
        answer_q[i] <= join_answered[b];
        page_q[i]   <= !join_answered[b] && join_page[b];
        region_q[i] <= !join_answered[b] && !join_page[b] && !join_new[b];
        waiting_q[i] <= join_new[b];
      end else begin
        if (answer_pick[i]) begin
          pend_q[i] <= 1'b0;
        end

        // Leader
        if (waiting_q[i] && take_now[i]) begin
          waiting_q[i] <= 1'b0;
          walking_q[i] <= 1'b1;
        end
        if (walking_any[i] && done_now[i]) begin
          walking_q[i] <= 1'b0;
          walked_q[i]  <= 1'b0;
          pend_q[i]    <= 1'b1;
          if (done_fill && !clear_start[i]) begin
            filling_q[i] <= 1'b1;
          end else begin
            holding_q[i] <= 1'b1;
          end
        end else if (walking_q[i] && level2_now[i]) begin
          walking_q[i] <= 1'b0;
          walked_q[i]  <= 1'b1;
        end

        // A shootdown drops an in-scope fill that has not reached its bank, so it ends the wait
        if (filling_q[i] && (retire_now[i] || clear_start[i])) begin
          filling_q[i] <= 1'b0;
          holding_q[i] <= 1'b1;
        end
        if (holding_q[i] && (hold_q[i] == 2'd0) && (!pend_q[i] || answer_pick[i])) begin
          holding_q[i]   <= 1'b0;
          lingering_q[i] <= followers_left[i] || joined_now[i];
        end
        if (lingering_q[i] && !followers_left[i]) begin
          lingering_q[i] <= 1'b0;
        end

        // Follower
        if (page_q[i] && link_done[i]) begin
          page_q[i]   <= 1'b0;
          answer_q[i] <= 1'b1;
        end
        if (region_q[i] && link_done[i]) begin
          region_q[i] <= 1'b0;
          answer_q[i] <= 1'b1;
        end else if (region_q[i] && link_level2[i]) begin
          region_q[i]  <= 1'b0;
          waiting_q[i] <= 1'b1;
        end
        if (answer_q[i] && answer_pick[i]) begin
          answer_q[i] <= 1'b0;
        end
      end
    end
  end

  // Hold count, restarted whenever an entry enters the hold
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset || !holding_q[i]) begin
        hold_q[i] <= 2'd3;
      end else if (hold_q[i] != 2'd0) begin
        hold_q[i] <= hold_q[i] - 2'd1;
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
  // Counts every entry in use, freed ones until the cycle after, and the misses of cycles 3 and 4. The
  // misses of cycle 3 come last, because they arrive late in the cycle.
  logic [4:0] free_base;

  assign free_base = 5'(N) - count_ones(live) - 5'(a_valid[0]) - 5'(a_valid[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= 5'(N);
    end else begin
      free_count <= (r_valid == 2'b11) ? free_base - 5'd2 : (r_valid != 2'b00) ? free_base - 5'd1 : free_base;
    end
  end

  assign busy = |live || |r_valid || |a_valid || issue_valid || rsp_valid;

endmodule
