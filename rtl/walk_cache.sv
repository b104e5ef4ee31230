// Walk cache: 32 upper-level entries, longest match first, with the level-2 pressure monitor.
module walk_cache
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  // LOOKUP
  input  logic                    lookup_valid,
  input  logic [15:0]             lookup_asid,
  input  logic [35:0]             lookup_vpn,
  output logic                    result_valid,   // the cycle after lookup_valid
  output logic [2:0]              result_level,   // level of the table pointed to, 0 on a miss
  output logic [35:0]             result_ppn,
  // FILL
  input  logic                    fill_valid,
  input  logic [2:0]              fill_level,     // level of the PTE that held the pointer (4, 3 or 2)
  input  logic [15:0]             fill_asid,
  input  logic [35:0]             fill_vpn,
  input  logic [35:0]             fill_ppn,
  // LEVEL-2 VICTIMS TO THE BANKS
  output logic [1:0]              victim_valid,
  input  logic [1:0]              victim_ready,
  output fill_t [1:0]             victim_fill,
  // PRESSURE
  input  logic [7:0]              pressure_threshold,
  output logic                    protect_walk,
  // SHOOTDOWN
  input  shootdown_scope_t        sd_scope,
  input  logic                    inval_pulse,
  input  logic                    clear,
  // BIST
  input  logic                    bist_active,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [4:0]              bist_addr,
  input  logic [45:0]             bist_wdata,
  output logic [45:0]             bist_rdata,
  output logic                    busy
);

  localparam int DEPTH   = WC_DEPTH;
  localparam int INDEX_W = $clog2(WC_DEPTH);

  // ENTRY TAGS (level 4 when neither level bit is set)
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            entry_level2;
  logic [DEPTH-1:0]            entry_level3;
  logic [DEPTH-1:0][15:0]      entry_asid;
  logic [DEPTH-1:0][35:9]      entry_prefix;

  // FILL BUFFER
  logic [1:0]                  buffer_valid;
  logic [1:0]                  buffer_level2;
  logic [1:0]                  buffer_level3;
  logic [1:0][15:0]            buffer_asid;
  logic [1:0][35:9]            buffer_prefix;
  logic [1:0][35:0]            buffer_ppn;
  logic                        head_valid;

  assign head_valid = buffer_valid[0];

  // CAM KEY
  // An invalidation takes the CAM from a lookup, which then reports a miss; fills use the idle cycles
  logic                        use_lookup;
  logic                        fill_turn;
  logic [15:0]                 cam_asid;
  logic [35:9]                 cam_prefix;
  logic [15:0]                 background_asid;
  logic [35:9]                 background_prefix;
  logic                        scope_asid;
  logic                        scope_all;

  assign use_lookup        = lookup_valid & ~inval_pulse;
  assign fill_turn         = head_valid & ~lookup_valid & ~inval_pulse;
  assign background_asid   = inval_pulse ? sd_scope.asid : buffer_asid[0];
  assign background_prefix = inval_pulse ? sd_scope.vpn[35:9] : buffer_prefix[0];
  assign cam_asid          = use_lookup ? lookup_asid : background_asid;
  assign cam_prefix        = use_lookup ? lookup_vpn[35:9] : background_prefix;
  assign scope_asid        = sd_scope.scope == SCOPE_ASID;
  assign scope_all         = sd_scope.scope != SCOPE_PAGE && sd_scope.scope != SCOPE_ASID;

  // CAM
  logic [DEPTH-1:0]            asid_equal;
  logic [DEPTH-1:0]            prefix_covers;
  logic [DEPTH-1:0]            match_level2;
  logic [DEPTH-1:0]            match_level3;
  logic [DEPTH-1:0]            match_level4;
  logic [DEPTH-1:0]            entry_inval;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_cam
    logic high_equal;
    logic middle_equal;
    logic low_equal;
    logic entry_match;

    assign asid_equal[entry]    = entry_asid[entry] == cam_asid;
    assign high_equal           = entry_prefix[entry][35:27] == cam_prefix[35:27];
    assign middle_equal         = entry_prefix[entry][26:18] == cam_prefix[26:18];
    assign low_equal            = entry_prefix[entry][17:9] == cam_prefix[17:9];
    assign prefix_covers[entry] = high_equal & (~entry_level2[entry] & ~entry_level3[entry]
                                                | middle_equal & (entry_level3[entry] | low_equal));
    assign entry_match          = entry_valid[entry] & asid_equal[entry] & prefix_covers[entry];
    assign match_level2[entry]  = entry_match & entry_level2[entry];
    assign match_level3[entry]  = entry_match & entry_level3[entry];
    assign match_level4[entry]  = entry_match & ~entry_level2[entry] & ~entry_level3[entry];
    assign entry_inval[entry]   = inval_pulse & (scope_all | asid_equal[entry] & (scope_asid | prefix_covers[entry]));
  end

  // LONGEST MATCH
  logic                        found2;
  logic                        found3;
  logic                        found4;
  logic [INDEX_W-1:0]          index2;
  logic [INDEX_W-1:0]          index3;
  logic [INDEX_W-1:0]          index4;
  logic [INDEX_W-1:0]          match_index;
  logic [2:0]                  match_level;

  vb_priority_fold #(
    .WIDTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_fold2 (
    .request (match_level2),
    .found   (found2),
    .index   (index2)
  );

  vb_priority_fold #(
    .WIDTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_fold3 (
    .request (match_level3),
    .found   (found3),
    .index   (index3)
  );

  vb_priority_fold #(
    .WIDTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_fold4 (
    .request (match_level4),
    .found   (found4),
    .index   (index4)
  );

  assign match_index = found2 ? index2 : found3 ? index3 : index4;
  assign match_level = found2 ? 3'd1 : found3 ? 3'd2 : found4 ? 3'd3 : 3'd0;

  // FILL
  // A fill takes idle cycles: one to search the CAM for a copy, one to read out a level-2 victim when the cache is
  // full, and one to write. Each step acts on registers only.
  logic                        checked;
  logic                        check_duplicate;
  logic                        free_found;
  logic [INDEX_W-1:0]          free_index;
  logic [INDEX_W-1:0]          replace_pointer;
  logic [INDEX_W-1:0]          target_index;
  logic                        duplicate;
  logic                        victim_read_done;
  logic                        need_victim_read;
  logic                        fill_read;
  logic                        fill_write;
  logic                        fill_pop;
  logic                        victim_capture;
  logic [1:0]                  victim_pending;
  logic                        victim_hold;

  vb_priority_fold #(
    .WIDTH   (DEPTH),
    .INDEX_W (INDEX_W)
  ) u_free (
    .request (~entry_valid),
    .found   (free_found),
    .index   (free_index)
  );

  assign target_index     = free_found ? free_index : replace_pointer;
  assign duplicate        = buffer_level2[0] ? found2 : buffer_level3[0] ? found3 : found4;
  assign need_victim_read = ~free_found & entry_level2[replace_pointer] & ~victim_read_done;
  assign fill_read        = fill_turn & checked & ~check_duplicate & need_victim_read & ~victim_hold;
  assign fill_write       = fill_turn & checked & ~check_duplicate & ~need_victim_read;
  assign fill_pop         = fill_turn & checked & (check_duplicate | ~need_victim_read);

  // POINTER MACRO
  logic                        ram_ce;
  logic [4:0]                  ram_addr;
  logic [45:0]                 ram_wdata;
  logic [45:0]                 ram_rdata;
  logic [35:0]                 write_ppn;

  assign write_ppn = buffer_ppn[0];
  assign ram_ce    = use_lookup & (found2 | found3 | found4) | fill_read | fill_write;
  assign ram_addr  = 5'(use_lookup ? match_index : target_index);
  assign ram_wdata = {9'd0, ^write_ppn, write_ppn};

  small_ram u_ram (
    .clk         (clk),
    .ce          (ram_ce),
    .we          (fill_write),
    .addr        (ram_addr),
    .wdata       (ram_wdata),
    .rdata       (ram_rdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  assign bist_rdata = ram_rdata;

  // RESULT
  // A pointer with bad parity is reported as a miss and its entry dropped
  logic                        result_hit;
  logic [2:0]                  result_hit_level;
  logic [INDEX_W-1:0]          result_index;
  logic                        pointer_ok;
  logic                        pointer_bad;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      result_valid <= 1'b0;
      result_hit   <= 1'b0;
    end else begin
      result_valid <= lookup_valid;
      result_hit   <= use_lookup & (found2 | found3 | found4);
    end
  end

  always_ff @(posedge clk) begin
    result_hit_level <= match_level;
    result_index     <= match_index;
  end

  assign pointer_ok   = ~^ram_rdata[36:0];
  assign pointer_bad  = result_hit & ~pointer_ok;
  assign result_level = (result_hit & pointer_ok) ? result_hit_level : 3'd0;
  assign result_ppn   = ram_rdata[35:0];

  // ENTRIES
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write_here;

    assign write_here = fill_write & (target_index == INDEX_W'(entry));

    always_ff @(posedge clk) begin
      if (reset || clear) begin
        entry_valid[entry] <= 1'b0;
      end else if (write_here) begin
        entry_valid[entry] <= 1'b1;
      end else if (entry_inval[entry] || pointer_bad && result_index == INDEX_W'(entry)) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        entry_level2[entry] <= buffer_level2[0];
        entry_level3[entry] <= buffer_level3[0];
        entry_asid[entry]   <= buffer_asid[0];
        entry_prefix[entry] <= buffer_prefix[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear || inval_pulse || fill_pop) begin
      checked <= 1'b0;
    end else if (fill_turn) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_turn && !checked) begin
      check_duplicate <= duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      replace_pointer  <= '0;
      victim_read_done <= 1'b0;
    end else begin
      if (fill_write && !free_found) begin
        replace_pointer <= replace_pointer + INDEX_W'(1);
      end
      if (fill_read) begin
        victim_read_done <= 1'b1;
      end else if (fill_pop || inval_pulse) begin
        victim_read_done <= 1'b0;
      end
    end
  end

  // FILL ARRIVAL
  logic                        fill_level_ok;
  logic                        fill_asid_equal;
  logic                        fill_covers;
  logic                        fill_in_scope;
  logic                        fill_accept;
  logic                        insert_slot;

  assign fill_level_ok   = fill_level == 3'd2 || fill_level == 3'd3 || fill_level == 3'd4;
  assign fill_asid_equal = fill_asid == sd_scope.asid;
  assign fill_covers     = fill_vpn[35:27] == sd_scope.vpn[35:27]
                           && (fill_level == 3'd4 || fill_vpn[26:18] == sd_scope.vpn[26:18]
                               && (fill_level == 3'd3 || fill_vpn[17:9] == sd_scope.vpn[17:9]));
  assign fill_in_scope   = scope_all | fill_asid_equal & (scope_asid | fill_covers);
  assign fill_accept     = fill_valid & fill_level_ok & ~(sd_scope.active & fill_in_scope)
                           & (~buffer_valid[1] | fill_pop);
  assign insert_slot     = buffer_valid[0] & ~fill_pop | buffer_valid[1];

  // Slot 0 is the head and slot 1 moves up when it leaves. The buffer is emptied by an invalidation, because its
  // entries are not searched. A full buffer takes a fill in the cycle its head is written, because a walk from the
  // root sends its three pointers on consecutive cycles.
  always_ff @(posedge clk) begin
    if (reset || clear || inval_pulse) begin
      buffer_valid <= 2'b00;
    end else begin
      buffer_valid[0] <= buffer_valid[0] & ~fill_pop | buffer_valid[1] | fill_accept;
      buffer_valid[1] <= buffer_valid[1] & ~fill_pop | fill_accept & insert_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pop && buffer_valid[1]) begin
      buffer_level2[0] <= buffer_level2[1];
      buffer_level3[0] <= buffer_level3[1];
      buffer_asid[0]   <= buffer_asid[1];
      buffer_prefix[0] <= buffer_prefix[1];
      buffer_ppn[0]    <= buffer_ppn[1];
    end else if (fill_accept && !insert_slot) begin
      buffer_level2[0] <= fill_level == 3'd2;
      buffer_level3[0] <= fill_level == 3'd3;
      buffer_asid[0]   <= fill_asid;
      buffer_prefix[0] <= fill_vpn[35:9];
      buffer_ppn[0]    <= fill_ppn;
    end
    if (fill_accept && insert_slot) begin
      buffer_level2[1] <= fill_level == 3'd2;
      buffer_level3[1] <= fill_level == 3'd3;
      buffer_asid[1]   <= fill_asid;
      buffer_prefix[1] <= fill_vpn[35:9];
      buffer_ppn[1]    <= fill_ppn;
    end
  end

  // LEVEL-2 VICTIMS
  // Each bank's copy is held until that bank takes it or a shootdown covers it. The fill that would read out the next
  // victim waits at the head of the buffer meanwhile, so that no victim is overwritten before both banks have it.
  logic [15:0]                 victim_asid;
  logic [35:9]                 victim_prefix;
  logic [35:0]                 victim_ppn;
  logic                        victim_kill;
  way_row_t                    victim_row;

  assign victim_kill = sd_scope.active & in_scope(sd_scope, ENTRY_WALK, victim_asid, {victim_prefix, 9'd0});
  assign victim_hold = victim_capture | |victim_pending;

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      victim_capture <= 1'b0;
      victim_pending <= 2'b00;
    end else begin
      victim_capture <= fill_read;
      if (victim_capture) begin
        victim_pending <= {2{pointer_ok}};
      end else begin
        victim_pending <= victim_pending & ~victim_ready & ~{2{victim_kill}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read) begin
      victim_asid   <= entry_asid[replace_pointer];
      victim_prefix <= entry_prefix[replace_pointer];
    end
    if (victim_capture) begin
      victim_ppn <= ram_rdata[35:0];
    end
  end

  always_comb begin
    victim_row      = '0;
    victim_row.kind = ENTRY_WALK;
    victim_row.vpn  = {victim_prefix, 9'd0};
    victim_row.asid = victim_asid;
    victim_row.ppn  = victim_ppn;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_victim
    assign victim_valid[bank]          = victim_pending[bank] & ~victim_kill;
    assign victim_fill[bank].from_walk = 1'b0;
    assign victim_fill[bank].id        = 4'd0;
    assign victim_fill[bank].row       = victim_row;
  end

  // PRESSURE MONITOR
  logic [5:0]                  window_count;
  logic [6:0]                  miss_count;
  logic [6:0]                  miss_total;

  assign miss_total = miss_count + 7'(result_hit_level != 3'd1 || !result_hit);

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      window_count <= 6'd0;
      miss_count   <= 7'd0;
      protect_walk <= 1'b0;
    end else if (result_valid) begin
      window_count <= window_count + 6'd1;
      if (&window_count) begin
        miss_count   <= 7'd0;
        protect_walk <= 8'(miss_total) > pressure_threshold;
      end else begin
        miss_count <= miss_total;
      end
    end
  end

  assign busy = lookup_valid | result_valid | head_valid | victim_capture | |victim_pending;

endmodule
