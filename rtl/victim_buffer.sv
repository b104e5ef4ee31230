// Victim buffer: bank victims with hotness counters, two CAM lookups a cycle and promotion back to the banks.
module victim_buffer
  import wallaby_tlb_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                    clk,
  input  logic                    reset,
  // ADMISSION
  input  logic [1:0]              lookup_issue,   // cycle-1 lookups
  output logic                    admit,          // registered
  // CAM IN CYCLE 2
  input  logic [1:0]              s2_valid,
  input  lookup_key_t [1:0]       s2_key,
  // CYCLE 3
  input  logic [1:0]              s3_bank_hit,
  output logic [1:0]              s3_vb_hit,
  // ANSWERS
  output logic                    rsp_valid,
  output logic [1:0]              rsp_port,
  output response_t               rsp,
  // VICTIMS FROM THE BANKS
  input  logic [1:0]              victim_valid,
  input  way_row_t [1:0]          victim_row,
  // PROMOTION
  output logic [1:0]              promote_valid,
  input  logic [1:0]              promote_ready,
  output fill_t [1:0]             promote_fill,
  // SHOOTDOWN
  input  shootdown_scope_t        sd_scope,
  input  logic                    inval_pulse,
  // CONTROL
  input  logic [3:0]              promote_threshold,
  input  logic [3:0]              halving_shift,
  input  logic                    clear,
  output logic                    hit_event,
  output logic                    promote_event,
  // BIST
  input  logic                    bist_active,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [4:0]              bist_addr,
  input  logic [45:0]             bist_wdata,
  output logic [45:0]             bist_rdata,
  output logic                    busy
);

  localparam int INDEX_W     = $clog2(DEPTH);
  localparam int QUEUE_DEPTH = 3;
  localparam int COUNT_W     = 24;

  // Word in the data macro
  typedef struct packed {
    logic [3:0]  spare;
    logic        page_2m;
    logic        parity;       // even parity over ppn, perm and page_2m
    perm_t       perm;
    logic [35:0] ppn;
  } vb_word_t;

  // Answer still to be read, from the macro or from a write-buffer slot (index[0])
  typedef struct packed {
    logic               from_buffer;
    logic [INDEX_W-1:0] index;
    logic               bank;
    lookup_key_t        key;
  } read_job_t;

  // ENTRY TAGS
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0][15:0]      entry_asid;
  logic [DEPTH-1:0][35:0]      entry_vpn;
  logic [DEPTH-1:0]            entry_2m;
  logic [DEPTH-1:0][3:0]       entry_hotness;

  // WRITE BUFFER
  logic [1:0]                  buffer_valid;
  logic [1:0][15:0]            buffer_asid;
  logic [1:0][35:0]            buffer_vpn;
  vb_word_t [1:0]              buffer_word;

  // READ QUEUE
  read_job_t [QUEUE_DEPTH-1:0] queue_job;
  logic [QUEUE_DEPTH-1:0]      queue_fresh;      // pushed last cycle, bank hit not yet captured
  logic [QUEUE_DEPTH-1:0]      queue_bank_hit;
  logic [1:0]                  queue_head;
  logic [1:0]                  queue_tail;
  logic [1:0]                  queue_count;

  // SHOOTDOWN KEY
  // The invalidation borrows CAM port 0 in a cycle without a bank 0 lookup
  logic                        inval_pending;
  logic                        inval_request;
  logic                        inval_now;
  logic                        scope_asid;
  logic                        scope_all;
  logic [1:0][15:0]            cam_asid;
  logic [1:0][35:0]            cam_vpn;

  assign inval_request = inval_pulse | inval_pending;
  assign inval_now     = inval_request & ~s2_valid[0];
  assign scope_asid    = sd_scope.scope == SCOPE_ASID;
  assign scope_all     = sd_scope.scope != SCOPE_PAGE && sd_scope.scope != SCOPE_ASID;
  assign cam_asid[0]   = inval_now ? sd_scope.asid : s2_key[0].asid;
  assign cam_vpn[0]    = inval_now ? sd_scope.vpn : s2_key[0].vpn;
  assign cam_asid[1]   = s2_key[1].asid;
  assign cam_vpn[1]    = s2_key[1].vpn;

  // CAM
  logic [1:0][DEPTH-1:0]       asid_equal;
  logic [1:0][DEPTH-1:0]       translation_equal;
  logic [1:0][DEPTH-1:0]       entry_match;
  logic [DEPTH-1:0]            entry_inval;
  logic [DEPTH-1:0]            entry_write;
  logic [1:0][1:0]             buffer_asid_equal;
  logic [1:0][1:0]             buffer_translation_equal;
  logic [1:0][1:0]             buffer_match;
  logic [1:0]                  buffer_inval;

  for (genvar port = 0; port < 2; port++) begin : g_cam
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      assign asid_equal[port][entry]        = entry_asid[entry] == cam_asid[port];
      assign translation_equal[port][entry] = entry_vpn[entry][35:9] == cam_vpn[port][35:9]
                                              && (entry_2m[entry] || entry_vpn[entry][8:0] == cam_vpn[port][8:0]);
      assign entry_match[port][entry]       = entry_valid[entry] & ~entry_write[entry] & asid_equal[port][entry]
                                              & translation_equal[port][entry];
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      assign buffer_asid_equal[port][slot]        = buffer_asid[slot] == cam_asid[port];
      assign buffer_translation_equal[port][slot] = buffer_vpn[slot][35:9] == cam_vpn[port][35:9]
                                                    && (buffer_word[slot].page_2m || buffer_vpn[slot][8:0] == cam_vpn[port][8:0]);
      assign buffer_match[port][slot]             = buffer_valid[slot] & buffer_asid_equal[port][slot]
                                                    & buffer_translation_equal[port][slot];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_inval
    assign entry_inval[entry] = inval_now & (scope_all | asid_equal[0][entry] & (scope_asid | translation_equal[0][entry]));
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer_inval
    assign buffer_inval[slot] = inval_now & (scope_all | buffer_asid_equal[0][slot]
                                             & (scope_asid | buffer_translation_equal[0][slot]));
  end

  // PRIORITY FOLDS
  logic [1:0]                  entry_found;
  logic [1:0][INDEX_W-1:0]     entry_index;

  for (genvar port = 0; port < 2; port++) begin : g_fold
    vb_priority_fold #(
      .WIDTH   (DEPTH),
      .INDEX_W (INDEX_W)
    ) u_fold (
      .request (entry_match[port]),
      .found   (entry_found[port]),
      .index   (entry_index[port])
    );
  end

  // NEW JOBS
  logic [1:0]                  entry_hit;
  logic [1:0]                  buffer_hit;
  logic [1:0]                  job_new;
  read_job_t [1:0]             new_job;

  for (genvar port = 0; port < 2; port++) begin : g_job
    assign entry_hit[port]  = s2_valid[port] & entry_found[port];
    assign buffer_hit[port] = s2_valid[port] & |buffer_match[port];
    assign job_new[port]    = entry_hit[port] | buffer_hit[port];

    always_comb begin
      new_job[port].from_buffer = ~entry_hit[port];
      new_job[port].index       = entry_hit[port] ? entry_index[port] : INDEX_W'(~buffer_match[port][0]);
      new_job[port].bank        = 1'(port);
      new_job[port].key         = s2_key[port];
    end
  end

  // SERVICE ORDER
  // The queue head goes first. With an empty queue and no victim write, one new job is served at once, a macro hit
  // before a buffer hit.
  logic                        queue_empty;
  logic                        direct_ok;
  logic                        direct_port;
  logic                        serve_valid;
  read_job_t                   serve_job;
  logic                        serve_bank_hit;
  logic [1:0]                  push;
  logic [1:0]                  push_count;
  logic [1:0]                  push_slot_second;
  logic [1:0]                  queue_count_next;

  assign queue_empty    = queue_count == 2'd0;
  assign direct_ok      = queue_empty & ~drain;
  assign direct_port    = ~entry_hit[0] & (entry_hit[1] | ~buffer_hit[0]);
  assign serve_valid    = ~queue_empty | direct_ok & (job_new[0] | job_new[1]);
  assign serve_job      = queue_empty ? new_job[direct_port] : queue_head[1] ? queue_job[2] : queue_job[{1'b0, queue_head[0]}];
  assign serve_bank_hit = (queue_head[1] ? queue_fresh[2] : queue_fresh[{1'b0, queue_head[0]}]) ? s3_bank_hit[queue_head[1] ? queue_job[2].bank : queue_job[{1'b0, queue_head[0]}].bank] : queue_head[1] ? queue_bank_hit[2] : queue_bank_hit[{1'b0, queue_head[0]}];

  assign push[0]          = job_new[0] & ~(direct_ok & ~direct_port);
  assign push[1]          = job_new[1] & ~(direct_ok & direct_port);
  assign push_count       = {1'b0, push[0]} + {1'b0, push[1]};
  assign push_slot_second = push[0] ? next_slot(queue_tail) : queue_tail;
  assign queue_count_next = queue_count + push_count - {1'b0, ~queue_empty};

  function automatic logic [1:0] next_slot(logic [1:0] slot);
    return (slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // DATA MACRO
  // A victim is written only while the read queue is empty, so no queued entry is ever replaced. The write is decided
  // from registers to keep the CAM off the tag write enables, so the hits of that cycle wait one cycle in the queue.
  logic                        read_entry;
  logic [INDEX_W-1:0]          read_index;
  logic                        drain;
  logic                        drain_slot;
  logic                        wrote_last;
  logic [INDEX_W-1:0]          replace_index;
  logic                        ram_ce;
  logic [4:0]                  ram_addr;
  logic [45:0]                 ram_rdata;

  assign read_entry = queue_empty ? ~drain & (entry_hit[0] | entry_hit[1]) : ~serve_job.from_buffer;
  assign read_index = queue_empty ? (entry_hit[0] ? entry_index[0] : entry_index[1]) : serve_job.index;
  assign drain      = |buffer_valid & queue_empty & ~wrote_last & ~inval_request & ~clear;
  assign drain_slot = ~buffer_valid[0];
  assign ram_ce     = read_entry | drain;
  assign ram_addr   = 5'(drain ? replace_index : read_index);

  small_ram u_ram (
    .clk         (clk),
    .ce          (ram_ce),
    .we          (drain),
    .addr        (ram_addr),
    .wdata       (buffer_word[drain_slot]),
    .rdata       (ram_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_rdata = ram_rdata;

  // REPLACEMENT CHOICE
  // Taken one cycle ahead, so no write follows the previous one directly
  logic [DEPTH-1:0][4:0]       replace_key;
  logic [INDEX_W-1:0]          replace_choice;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_replace_key
    assign replace_key[entry] = {entry_valid[entry], entry_hotness[entry]};
  end

  vb_min_select #(
    .WIDTH   (DEPTH),
    .KEY_W   (5),
    .INDEX_W (INDEX_W)
  ) u_replace (
    .key   (replace_key),
    .index (replace_choice)
  );

  always_ff @(posedge clk) begin
    replace_index <= replace_choice;
  end

  // READ QUEUE
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 2'd0;
      queue_fresh <= '0;
    end else begin
      if (!queue_empty) begin
        queue_head <= next_slot(queue_head);
      end
      if (push_count == 2'd2) begin
        queue_tail <= next_slot(next_slot(queue_tail));
      end else if (push_count == 2'd1) begin
        queue_tail <= next_slot(queue_tail);
      end
      queue_count <= queue_count_next;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queue_fresh[slot] <= push[0] && queue_tail == 2'(slot) || push[1] && push_slot_second == 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (push[0] && queue_tail == 2'(slot)) begin
        queue_job[slot] <= new_job[0];
      end else if (push[1] && push_slot_second == 2'(slot)) begin
        queue_job[slot] <= new_job[1];
      end
      if (queue_fresh[slot]) begin
        queue_bank_hit[slot] <= s3_bank_hit[queue_job[slot].bank];
      end
    end
  end

  // DATA STAGE
  logic                        data_valid;
  logic                        data_live;        // bank hit is still to come from s3
  logic                        data_bank_hit;
  read_job_t                   data_job;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= serve_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_live        <= queue_empty;
    data_bank_hit    <= serve_bank_hit;
    data_job         <= serve_job;
  end

  // ANSWER
  // A buffer slot read for an answer keeps its word through the data cycle, because a slot is refilled only after it
  // has been seen empty for a cycle, and never while a queued hit still has to read it
  vb_word_t                    word;
  logic                        bank_hit_now;
  logic                        answer;

  assign word         = data_job.from_buffer ? buffer_word[data_job.index[0]] : vb_word_t'(ram_rdata);
  assign bank_hit_now = data_live ? s3_bank_hit[data_job.bank] : data_bank_hit;
  assign answer       = data_valid & ~bank_hit_now;

  assign rsp_valid    = answer;
  assign rsp_port     = data_job.key.port;
  assign rsp.tag      = data_job.key.tag;
  assign rsp.ppn      = word.page_2m ? {word.ppn[35:9], data_job.key.vpn[8:0]} : word.ppn;
  assign rsp.perm     = word.perm;
  assign rsp.page_2m  = word.page_2m;
  assign rsp.fault    = 1'b0;

  // HALVING
  // The halving takes effect the cycle after the lookup that completes the interval, to keep the count off the
  // hotness update
  logic [COUNT_W-1:0]          lookup_count;
  logic [COUNT_W-1:0]          count_sum;
  logic [COUNT_W-1:0]          count_mask;
  logic                        halve;

  assign count_sum  = lookup_count + COUNT_W'(s2_valid[0]) + COUNT_W'(s2_valid[1]);
  assign count_mask = (COUNT_W'(1) << (5'd8 + 5'(halving_shift))) - COUNT_W'(1);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      lookup_count <= '0;
      halve        <= 1'b0;
    end else begin
      lookup_count <= count_sum & count_mask;
      halve        <= |(count_sum & ~count_mask);
    end
  end

  // HOTNESS AND PROMOTION
  // A word with bad parity has already been answered, since the hit was reported in cycle 3, so only its entry is dropped
  logic [DEPTH-1:0]            data_select;
  logic [3:0]                  hot_now;
  logic [3:0]                  hot_base;
  logic [3:0]                  hot_new;
  logic                        parity_ok;
  logic                        update;
  logic                        promote;
  logic                        drop_entry;
  logic                        promote_held;

  assign hot_now    = entry_hotness[data_job.index];
  assign hot_base   = halve ? hot_now >> 1 : hot_now;
  assign hot_new    = &hot_base ? hot_base : hot_base + 4'd1;
  assign parity_ok  = ~^{word.page_2m, word.parity, word.perm, word.ppn};
  assign update     = answer & ~data_job.from_buffer & entry_valid[data_job.index];
  assign promote    = update & parity_ok & |promote_threshold & (hot_new >= promote_threshold) & ~promote_held;
  assign drop_entry = update & (promote | ~parity_ok);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_select
    assign data_select[entry] = data_job.index == INDEX_W'(entry);
  end

  // ENTRIES
  // The entry being replaced matches nothing in its write cycle: a hit then would wait in the queue and read the new
  // victim's word, so that lookup misses and walks instead
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry_state
    assign entry_write[entry] = drain & (replace_index == INDEX_W'(entry));

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        entry_valid[entry]   <= 1'b0;
        entry_hotness[entry] <= 4'd0;
      end else if (entry_write[entry]) begin
        entry_valid[entry]   <= 1'b1;
        entry_hotness[entry] <= 4'd0;
      end else begin
        if (entry_inval[entry] || data_select[entry] && drop_entry) begin
          entry_valid[entry] <= 1'b0;
        end
        if (data_select[entry] && update) begin
          entry_hotness[entry] <= hot_new;
        end else if (halve) begin
          entry_hotness[entry] <= entry_hotness[entry] >> 1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (entry_write[entry]) begin
        entry_asid[entry] <= buffer_asid[drain_slot];
        entry_vpn[entry]  <= buffer_vpn[drain_slot];
        entry_2m[entry]   <= buffer_word[drain_slot].page_2m;
      end
    end
  end

  // VICTIM INSERTION
  logic [1:0]                  victim_accept;
  logic [1:0]                  free_after_first;
  logic                        take_first;
  logic                        take_second;
  logic                        slot_first;
  logic                        slot_second;
  logic [1:0]                  insert;
  logic [QUEUE_DEPTH-1:0]      queue_used;
  logic [QUEUE_DEPTH-1:0]      queue_reads;      // queued read of a buffer slot
  logic [1:0]                  slot_read_pending;
  logic [1:0]                  slot_free;

  for (genvar bank = 0; bank < 2; bank++) begin : g_victim
    assign victim_accept[bank] = victim_valid[bank]
                                 & (victim_row[bank].kind == ENTRY_4K || victim_row[bank].kind == ENTRY_2M)
                                 & ~(sd_scope.active & in_scope(sd_scope, victim_row[bank].kind,
                                                                victim_row[bank].asid, victim_row[bank].vpn));
  end

  // A slot that drains or is invalidated while a queued hit still has to read it keeps its word, and takes no victim
  // until that hit has left the queue. A victim that finds no other slot free is dropped.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue_used
    logic [1:0] offset;

    assign offset            = 2'(slot) - queue_head + (2'(slot) < queue_head ? 2'(QUEUE_DEPTH) : 2'd0);
    assign queue_used[slot]  = offset < queue_count;
    assign queue_reads[slot] = queue_used[slot] & queue_job[slot].from_buffer;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_free
    always_comb begin
      slot_read_pending[slot] = 1'b0;
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        slot_read_pending[slot] |= queue_reads[position] & (queue_job[position].index[0] == 1'(slot));
      end
    end

    assign slot_free[slot] = ~buffer_valid[slot] & ~slot_read_pending[slot];
  end

  assign slot_first       = ~slot_free[0];
  assign take_first       = victim_accept[0] & |slot_free;
  assign free_after_first = slot_free & ~({1'b0, take_first} << slot_first);
  assign slot_second      = ~free_after_first[0];
  assign take_second      = victim_accept[1] & |free_after_first;

  for (genvar slot = 0; slot < 2; slot++) begin : g_insert
    assign insert[slot] = take_first && slot_first == 1'(slot) || take_second && slot_second == 1'(slot);
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      buffer_valid <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (insert[slot]) begin
          buffer_valid[slot] <= 1'b1;
        end else if (drain && drain_slot == 1'(slot) || buffer_inval[slot]) begin
          buffer_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (insert[slot]) begin
        way_row_t row;
        row = (take_first && slot_first == 1'(slot)) ? victim_row[0] : victim_row[1];
        buffer_asid[slot]         <= row.asid;
        buffer_vpn[slot]          <= row.vpn;
        buffer_word[slot].spare   <= 4'd0;
        buffer_word[slot].page_2m <= row.kind == ENTRY_2M;
        buffer_word[slot].parity  <= row.parity_data ^ row.promoted ^ (row.kind == ENTRY_2M);
        buffer_word[slot].perm    <= row.perm;
        buffer_word[slot].ppn     <= row.ppn;
      end
    end
  end

  // PROMOTION
  // One held fill serves both banks; a hit that finds it busy leaves the entry for its next hit
  logic                        promote_bank;
  logic                        promote_2m;
  logic [15:0]                 promote_asid;
  logic [35:0]                 promote_vpn;
  logic [35:0]                 promote_ppn;
  perm_t                       promote_perm;
  logic                        promote_kill;
  way_row_t                    promote_row;

  assign promote_kill = promote_held & sd_scope.active
                        & in_scope(sd_scope, promote_2m ? ENTRY_2M : ENTRY_4K, promote_asid, promote_vpn);

  always_comb begin
    promote_row             = '0;
    promote_row.kind        = promote_2m ? ENTRY_2M : ENTRY_4K;
    promote_row.vpn         = promote_vpn;
    promote_row.asid        = promote_asid;
    promote_row.ppn         = promote_ppn;
    promote_row.perm        = promote_perm;
    promote_row.promoted    = 1'b1;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_promote
    assign promote_valid[bank]          = promote_held & (promote_bank == 1'(bank)) & ~promote_kill;
    assign promote_fill[bank].from_walk = 1'b0;
    assign promote_fill[bank].id        = 4'd0;
    assign promote_fill[bank].row       = promote_row;
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      promote_held <= 1'b0;
    end else if (promote) begin
      promote_held <= 1'b1;
    end else if (|(promote_valid & promote_ready) || promote_kill) begin
      promote_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      promote_bank <= data_job.bank;
      promote_2m   <= word.page_2m;
      promote_asid <= data_job.key.asid;
      promote_vpn  <= data_job.key.vpn;
      promote_ppn  <= word.ppn;
      promote_perm <= word.perm;
    end
  end

  // CONTROL
  // Admission counts every lookup in flight as a hit: those of cycle 1 may still add one job each
  logic [2:0]                  admit_need;

  assign admit_need = {1'b0, queue_count_next} + {2'b0, lookup_issue[0]} + {2'b0, lookup_issue[1]};

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      admit         <= 1'b0;
      inval_pending <= 1'b0;
      wrote_last    <= 1'b0;
      s3_vb_hit     <= 2'b00;
      hit_event     <= 1'b0;
      promote_event <= 1'b0;
    end else begin
      admit         <= admit_need <= 3'(QUEUE_DEPTH) && !(inval_request && !inval_now);
      inval_pending <= inval_request & ~inval_now;
      wrote_last    <= drain;
      s3_vb_hit     <= job_new;
      hit_event     <= answer;
      promote_event <= promote;
    end
  end

  assign busy = |s2_valid | |s3_vb_hit | halve | data_valid | ~queue_empty | |buffer_valid | promote_held | inval_pending
                | hit_event | promote_event;

endmodule
