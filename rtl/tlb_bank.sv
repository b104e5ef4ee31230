// One bank of the L2 TLB: four way macros, the lookup pipeline, fills, invalidation and SRRIP state.
module tlb_bank
  import wallaby_tlb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                    clk,
  input  logic                    reset,
  // LOOKUP (cycle 1)
  output logic                    lookup_slot,    // registered: the next cycle's slot is free for a lookup
  input  logic                    lookup_valid,
  input  lookup_key_t             lookup_key,
  // KEY IN CYCLE 2
  output logic                    s2_valid,
  output lookup_key_t             s2_key,
  // RESULT IN CYCLE 3
  output logic                    s3_valid,
  output lookup_key_t             s3_key,
  output logic                    s3_hit,
  output response_t               s3_response,
  output logic                    s3_walk_hit,
  output logic [35:0]             s3_walk_ppn,
  output logic                    s3_parity_error,
  // FILLS
  input  logic                    fill_walk_valid,
  output logic                    fill_walk_ready,
  input  fill_t                   fill_walk,
  input  logic                    fill_promote_valid,
  output logic                    fill_promote_ready,
  input  fill_t                   fill_promote,
  input  logic                    fill_victim_valid,
  output logic                    fill_victim_ready,
  input  fill_t                   fill_victim,
  output logic                    fill_retire,
  output logic [3:0]              fill_retire_id,
  // VICTIMS TO THE VICTIM BUFFER
  output logic                    victim_valid,
  output way_row_t                victim_row,
  // SHOOTDOWN
  input  shootdown_scope_t        sd_scope,
  input  logic                    inval_start,
  output logic                    inval_busy,
  input  logic                    protect_walk,
  // CLEAR AFTER RESET AND BIST
  input  logic                    clear_start,
  output logic                    clear_busy,
  // BIST
  input  logic                    bist_active,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic [127:0]            bist_wdata,
  output logic [3:0][127:0]       bist_rdata,
  output logic                    busy
);

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_READ,
    FILL_COMPARE,
    FILL_CHOOSE,
    FILL_WRITE
  } fill_state_t;

  // SLOT OWNER (set one cycle ahead)
  logic        slot_lookup;
  logic        slot_fill_read;
  logic        slot_fill_write;
  logic        slot_sweep_read;
  logic        slot_sweep_write;
  logic        slot_clear;
  logic [3:0]  slot_enable;
  logic [3:0]  slot_write;
  logic [7:0]  slot_page_index;
  logic [7:0]  slot_region_index;

  logic        next_lookup;
  logic        next_fill_read;
  logic        next_fill_write;
  logic        next_sweep_read;
  logic        next_sweep_write;
  logic        next_clear;
  logic [3:0]  next_enable;
  logic [3:0]  next_write;
  logic [7:0]  next_page_index;
  logic [7:0]  next_region_index;

  // CLEAR AND INVALIDATION STATE
  logic        clear_active;
  logic        clear_pending;
  logic        inval_pending;
  logic        inval_active;
  logic        inval_page;     // page scope: one set, no sweep
  logic        clear_active_next;
  logic        clear_pending_next;
  logic        inval_pending_next;
  logic        inval_active_next;
  logic        inval_page_next;

  // FILL ENGINE STATE
  fill_state_t fill_state;
  fill_state_t fill_state_next;
  fill_t       fill_held;
  fill_t       fill_incoming;
  logic        fill_free;
  logic        fill_take;
  logic        victim_turn;     // a waiting walk-cache victim was passed over and goes next
  logic        fill_read_go;
  logic        fill_present;
  logic [3:0]  fill_present_way;
  logic [1:0]  fill_parity;     // {data, tag} of the held row
  way_row_t    fill_row;
  logic        fill_scope_drop;
  logic        fill_drop;
  logic        fill_update;
  logic [7:0]  fill_page_index;
  logic [7:0]  fill_region_index;

  // MACROS
  logic [3:0][7:0]   macro_addr;
  logic [3:0]        macro_ce;
  logic [127:0]      write_data;
  way_row_t [3:0]    way_row;

  // CYCLE 2
  logic              s2_lookup;
  logic              s2_fill;
  logic              s2_sweep_read;
  logic              s2_sweep_write;
  lookup_key_t       key;
  lookup_key_t       other_key;
  logic              key_load;
  logic [3:0]        translation_hit;
  logic [3:0]        large_hit;
  logic [3:0]        walk_hit;
  logic [3:0]        parity_good;
  logic [3:0]        parity_error;
  logic [3:0]        scope_match;
  logic [3:0]        translation_first;
  logic [3:0]        walk_first;
  logic [3:0]        sweep_hit;
  logic              sweep_step;
  logic              sweep_last;
  logic              may_start;
  logic              read_done;
  logic [3:0]        present_way;
  way_row_t [3:0]    row_next;

  // CYCLE 3
  way_row_t [3:0]    row_held;
  logic [3:0]        parity_good_held;
  logic [3:0][1:0]   rrpv_held;
  logic [3:0]        hit_way;
  logic [3:0]        walk_way;
  logic              s3_lookup;
  lookup_key_t       s3_key_held;
  logic              s3_large_held;
  logic              s3_parity_held;
  logic [35:0]       hit_ppn;
  perm_t             hit_perm;
  logic [35:0]       walk_ppn;
  logic [3:0]        hit_good;
  logic [3:0]        walk_good;

  // REPLACEMENT
  logic [3:0][1:0]   rrpv_read;
  logic [3:0][1:0]   rrpv_current;
  logic [3:0]        rrpv_write_enable;
  logic [7:0]        rrpv_write_page;
  logic [7:0]        rrpv_write_region;
  logic [3:0][1:0]   rrpv_write_value;
  logic [3:0]        candidate;
  logic [3:0]        free_way;
  logic [3:0]        walk_row;
  logic [3:0]        sendable;
  logic [3:0]        victim_way;
  logic [3:0]        age_way;
  logic [1:0]        age_amount;
  logic [1:0]        insert_value;
  logic              lookup_update;

  // VICTIM OUT
  logic              victim_send;
  logic              victim_out;
  way_row_t          victim_held;
  way_row_t          victim_select;

  // RETIRE
  logic              retire;
  logic [3:0]        retire_id;

  // MACRO PINS
  // Lookup indices go straight from the front end to the address pins, the other users' from registers
  assign fill_page_index   = fill_held.row.vpn[8:1];
  assign fill_region_index = fill_held.row.vpn[16:9];

  assign macro_addr[0] = slot_lookup ? lookup_key.vpn[8:1]  : slot_page_index;
  assign macro_addr[1] = slot_lookup ? lookup_key.vpn[8:1]  : slot_page_index;
  assign macro_addr[2] = slot_lookup ? lookup_key.vpn[16:9] : slot_region_index;
  assign macro_addr[3] = slot_lookup ? lookup_key.vpn[16:9] : slot_region_index;
  assign macro_ce      = slot_lookup ? {4{lookup_valid}} : slot_enable;
  assign write_data    = slot_fill_write ? {31'd0, fill_row} : 128'd0;

  for (genvar way = 0; way < 4; way++) begin : g_way
    way_ram u_way_ram (
      .clk         (clk),
      .ce          (macro_ce[way]),
      .we          (slot_write[way]),
      .addr        (macro_addr[way]),
      .wdata       (write_data),
      .rdata       (bist_rdata[way]),
      .bist_active (bist_active),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );

    assign way_row[way] = bist_rdata[way][96:0];

    bank_way_compare #(
      .REGION_WAY (way >= 2)
    ) u_compare (
      .row             (way_row[way]),
      .key_asid        (key.asid),
      .key_vpn         (key.vpn),
      .scope           (sd_scope.scope),
      .translation_hit (translation_hit[way]),
      .large_hit       (large_hit[way]),
      .walk_hit        (walk_hit[way]),
      .parity_good     (parity_good[way]),
      .parity_error    (parity_error[way]),
      .scope_match     (scope_match[way])
    );
  end

  // SLOT ARBITRATION
  // Order: clear, fill write, invalidation, fill read, lookup. A fill write always lands three
  // slots after its read, so a sweep or a clear starts only while no fill is between the two.
  assign may_start  = (fill_state == FILL_IDLE) || (fill_state == FILL_WAIT) || (fill_state == FILL_WRITE);
  assign fill_drop  = fill_present || fill_scope_drop;
  assign sweep_step = s2_sweep_read || s2_sweep_write;
  assign sweep_hit  = scope_match & {4{s2_sweep_read}};
  assign sweep_last = inval_page || (slot_page_index == 8'hff);

  always_comb begin
    next_lookup        = 1'b1;
    next_fill_read     = 1'b0;
    next_fill_write    = 1'b0;
    next_sweep_read    = 1'b0;
    next_sweep_write   = 1'b0;
    next_clear         = 1'b0;
    next_enable        = 4'd0;
    next_write         = 4'd0;
    next_page_index    = slot_page_index;
    next_region_index  = slot_region_index;
    clear_active_next  = clear_active;
    clear_pending_next = clear_pending || clear_start;
    inval_pending_next = inval_pending || inval_start;
    inval_active_next  = inval_active;
    inval_page_next    = inval_page;
    fill_read_go       = 1'b0;

    if (clear_active) begin
      if (slot_page_index == 8'hff) begin
        clear_active_next = 1'b0;
      end else begin
        next_lookup       = 1'b0;
        next_clear        = 1'b1;
        next_enable       = 4'hf;
        next_write        = 4'hf;
        next_page_index   = slot_page_index + 8'd1;
        next_region_index = slot_page_index + 8'd1;
      end
    end else if (clear_pending && may_start && !inval_active) begin
      clear_active_next  = 1'b1;
      clear_pending_next = 1'b0;
      next_lookup        = 1'b0;
      next_clear         = 1'b1;
      next_enable        = 4'hf;
      next_write         = 4'hf;
      next_page_index    = 8'd0;
      next_region_index  = 8'd0;
    end else if ((fill_state == FILL_CHOOSE) && !fill_drop) begin
      next_lookup       = 1'b0;
      next_fill_write   = 1'b1;
      next_enable       = victim_way;
      next_write        = victim_way;
      next_page_index   = fill_page_index;
      next_region_index = fill_region_index;
    end else if (sweep_step) begin
      if (sweep_hit != 4'd0) begin
        next_lookup      = 1'b0;
        next_sweep_write = 1'b1;
        next_enable      = sweep_hit;
        next_write       = sweep_hit;
      end else if (sweep_last) begin
        inval_active_next = 1'b0;
      end else begin
        next_lookup       = 1'b0;
        next_sweep_read   = 1'b1;
        next_enable       = 4'hf;
        next_page_index   = slot_page_index + 8'd1;
        next_region_index = slot_page_index + 8'd1;
      end
    end else if (inval_pending && may_start && !inval_active && !clear_pending) begin
      inval_pending_next = inval_start;
      inval_active_next  = 1'b1;
      inval_page_next    = sd_scope.scope == SCOPE_PAGE;
      next_lookup        = 1'b0;
      next_sweep_read    = 1'b1;
      next_enable        = 4'hf;
      next_page_index    = (sd_scope.scope == SCOPE_PAGE) ? sd_scope.vpn[8:1]  : 8'd0;
      next_region_index  = (sd_scope.scope == SCOPE_PAGE) ? sd_scope.vpn[16:9] : 8'd0;
    end else if ((fill_state == FILL_WAIT) && !inval_pending && !inval_active && !clear_pending) begin
      fill_read_go      = 1'b1;
      next_lookup       = 1'b0;
      next_fill_read    = 1'b1;
      next_enable       = 4'hf;
      next_page_index   = fill_page_index;
      next_region_index = fill_region_index;
    end
  end

  // After reset the slot registers start the clear at set 0
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_lookup       <= 1'b0;
      slot_fill_read    <= 1'b0;
      slot_fill_write   <= 1'b0;
      slot_sweep_read   <= 1'b0;
      slot_sweep_write  <= 1'b0;
      slot_clear        <= 1'b1;
      slot_enable       <= 4'hf;
      slot_write        <= 4'hf;
      slot_page_index   <= 8'd0;
      slot_region_index <= 8'd0;
      clear_active      <= 1'b1;
      clear_pending     <= 1'b0;
      inval_pending     <= 1'b0;
      inval_active      <= 1'b0;
      inval_page        <= 1'b0;
    end else begin
      slot_lookup       <= next_lookup;
      slot_fill_read    <= next_fill_read;
      slot_fill_write   <= next_fill_write;
      slot_sweep_read   <= next_sweep_read;
      slot_sweep_write  <= next_sweep_write;
      slot_clear        <= next_clear;
      slot_enable       <= next_enable;
      slot_write        <= next_write;
      slot_page_index   <= next_page_index;
      slot_region_index <= next_region_index;
      clear_active      <= clear_active_next;
      clear_pending     <= clear_pending_next;
      inval_pending     <= inval_pending_next;
      inval_active      <= inval_active_next;
      inval_page        <= inval_page_next;
    end
  end

  assign lookup_slot = slot_lookup;
  assign clear_busy  = clear_active || clear_pending;
  assign inval_busy  = inval_pending || inval_active;

  // FILL INTAKE
  // Walker fills come first, then promotions, then walk-cache victims. A walk-cache victim that has been passed over
  // once goes before both, because the walk cache holds back its next level-2 eviction until every bank has taken it.
  // The turn is a register, to keep the victim's shootdown compare off the intake select.
  assign fill_free          = (fill_state == FILL_IDLE) || (fill_state == FILL_WRITE);
  assign fill_walk_ready    = fill_free && !victim_turn;
  assign fill_promote_ready = fill_free && !victim_turn && !fill_walk_valid;
  assign fill_victim_ready  = fill_free && (victim_turn || !fill_walk_valid && !fill_promote_valid);
  assign fill_take          = fill_free && (victim_turn ? fill_victim_valid
                                                        : fill_walk_valid || fill_promote_valid || fill_victim_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_turn <= 1'b0;
    end else begin
      victim_turn <= fill_victim_valid && !fill_victim_ready && (victim_turn || fill_take);
    end
  end

  always_comb begin
    if (fill_walk_valid && !victim_turn) begin
      fill_incoming = fill_walk;
    end else if (fill_promote_valid && !victim_turn) begin
      fill_incoming              = fill_promote;
      fill_incoming.row.promoted = 1'b1;
    end else begin
      fill_incoming = fill_victim;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_held <= fill_incoming;
    end
  end

  // Parity of the held row, ready long before its write slot and kept off the intake path
  always_ff @(posedge clk) begin
    fill_parity <= {row_parity_data(fill_held.row), row_parity_tag(fill_held.row)};
  end

  always_comb begin
    fill_row             = fill_held.row;
    fill_row.parity_data = fill_parity[1];
    fill_row.parity_tag  = fill_parity[0];
  end

  // FILL SEQUENCE
  always_comb begin
    fill_state_next = fill_state;
    case (fill_state)
      FILL_IDLE:    fill_state_next = fill_take ? FILL_WAIT : FILL_IDLE;
      FILL_WAIT:    fill_state_next = fill_read_go ? FILL_READ : FILL_WAIT;
      FILL_READ:    fill_state_next = FILL_COMPARE;
      FILL_COMPARE: fill_state_next = FILL_CHOOSE;
      FILL_CHOOSE:  fill_state_next = fill_drop ? FILL_IDLE : FILL_WRITE;
      FILL_WRITE:   fill_state_next = fill_take ? FILL_WAIT : FILL_IDLE;
      default:      fill_state_next = FILL_IDLE;
    endcase
  end

  // The scope test runs on the held row every cycle and is used in the choose cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_state      <= FILL_IDLE;
      fill_scope_drop <= 1'b0;
    end else begin
      fill_state      <= fill_state_next;
      fill_scope_drop <= sd_scope.active && in_scope(sd_scope, fill_held.row.kind, fill_held.row.asid, fill_held.row.vpn);
    end
  end

  // CYCLE 1 TO 2
  assign key_load  = (slot_lookup && lookup_valid) || slot_fill_read || slot_sweep_read;
  assign other_key = slot_fill_read ? '{port: 2'd0, tag: 6'd0, asid: fill_held.row.asid, vpn: fill_held.row.vpn}
                                    : '{port: 2'd0, tag: 6'd0, asid: sd_scope.asid, vpn: sd_scope.vpn};

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_lookup      <= 1'b0;
      s2_fill        <= 1'b0;
      s2_sweep_read  <= 1'b0;
      s2_sweep_write <= 1'b0;
    end else begin
      s2_lookup      <= slot_lookup && lookup_valid;
      s2_fill        <= slot_fill_read;
      s2_sweep_read  <= slot_sweep_read;
      s2_sweep_write <= slot_sweep_write;
    end
  end

  always_ff @(posedge clk) begin
    if (key_load) begin
      key <= slot_lookup ? lookup_key : other_key;
    end
  end

  assign s2_valid = s2_lookup;
  assign s2_key   = key;

  // CYCLE 2 COMPARE AND HIT VECTOR
  // The hit vector is registered before the parity check, which runs beside the compare
  assign translation_first = translation_hit & (~translation_hit + 4'd1);
  assign walk_first        = (translation_hit == 4'd0) ? (walk_hit & (~walk_hit + 4'd1)) : 4'd0;
  assign read_done         = s2_lookup || s2_fill;

  // A lookup that hits a 2 MB row takes the low PPN bits from its own VPN, merged here
  // so that cycle 3 is a plain way select
  always_comb begin
    row_next = way_row;
    for (int way = 2; way < 4; way++) begin
      if (s2_lookup && (way_row[way].kind == ENTRY_2M)) begin
        row_next[way].ppn[8:0] = key.vpn[8:0];
      end
    end
  end

  always_comb begin
    case (fill_held.row.kind)
      ENTRY_2M:   present_way = large_hit;
      ENTRY_WALK: present_way = walk_hit | large_hit;
      default:    present_way = translation_hit;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      row_held         <= row_next;
      parity_good_held <= parity_good;
      rrpv_held        <= rrpv_current;
    end
    if (s2_lookup) begin
      s3_key_held <= key;
      hit_way     <= translation_first;
      walk_way    <= walk_first;
    end
    if (s2_fill) begin
      fill_present_way <= present_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_lookup      <= 1'b0;
      s3_large_held  <= 1'b0;
      s3_parity_held <= 1'b0;
    end else begin
      s3_lookup      <= s2_lookup;
      s3_large_held  <= s2_lookup && ((translation_first & large_hit) != 4'd0);
      s3_parity_held <= s2_lookup && (parity_error != 4'd0);
    end
  end

  // CYCLE 3 PARITY AND WAY SELECT
  // A first hit with bad parity makes the lookup a miss even if a later way also hits
  assign hit_good     = hit_way & parity_good_held & {4{s3_lookup}};
  assign walk_good    = walk_way & parity_good_held & {4{s3_lookup}};
  assign fill_present = (fill_present_way & parity_good_held) != 4'd0;

  always_comb begin
    hit_ppn  = 36'd0;
    hit_perm = '0;
    walk_ppn = 36'd0;
    for (int way = 0; way < 4; way++) begin
      hit_ppn  = hit_ppn | ({36{hit_way[way]}} & row_held[way].ppn);
      hit_perm = hit_perm | ({4{hit_way[way]}} & row_held[way].perm);
    end
    for (int way = 2; way < 4; way++) begin
      walk_ppn = walk_ppn | ({36{walk_way[way]}} & row_held[way].ppn);
    end
  end

  assign s3_valid          = s3_lookup;
  assign s3_key            = s3_key_held;
  assign s3_hit            = hit_good != 4'd0;
  assign s3_walk_hit       = walk_good != 4'd0;
  assign s3_walk_ppn       = walk_ppn;
  assign s3_parity_error   = s3_parity_held;
  assign s3_response.tag     = s3_key_held.tag;
  assign s3_response.ppn     = hit_ppn;
  assign s3_response.perm    = hit_perm;
  assign s3_response.page_2m = s3_large_held;
  assign s3_response.fault   = 1'b0;

  // RRPV READ
  // Read with the cycle-2 key and registered before the victim choice. A write in the same cycle
  // to the same entry is forwarded, so back-to-back hits and fills see each other.
  bank_rrpv_array u_rrpv (
    .clk                (clk),
    .read_page_index    (key.vpn[8:1]),
    .read_region_index  (key.vpn[16:9]),
    .read_value         (rrpv_read),
    .write_enable       (rrpv_write_enable),
    .write_page_index   (rrpv_write_page),
    .write_region_index (rrpv_write_region),
    .write_value        (rrpv_write_value)
  );

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      rrpv_current[way] = (rrpv_write_enable[way] && (rrpv_write_page == key.vpn[8:1])) ? rrpv_write_value[way]
                                                                                        : rrpv_read[way];
    end
    for (int way = 2; way < 4; way++) begin
      rrpv_current[way] = (rrpv_write_enable[way] && (rrpv_write_region == key.vpn[16:9])) ? rrpv_write_value[way]
                                                                                           : rrpv_read[way];
    end
  end

  // VICTIM CHOICE (choose cycle, from registers)
  assign candidate    = (fill_held.row.kind == ENTRY_4K) ? 4'b1111 : 4'b1100;
  assign insert_value = (protect_walk && (fill_held.row.kind == ENTRY_WALK)) ? 2'd0 : 2'd2;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      free_way[way] = (row_held[way].kind == ENTRY_INVALID) || !parity_good_held[way];
      walk_row[way] = row_held[way].kind == ENTRY_WALK;
      sendable[way] = parity_good_held[way] && ((row_held[way].kind == ENTRY_4K) || (row_held[way].kind == ENTRY_2M));
    end
  end

  bank_victim_choice u_victim_choice (
    .candidate    (candidate),
    .free         (free_way),
    .walk         (walk_row),
    .protect_walk (protect_walk),
    .rrpv         (rrpv_held),
    .victim       (victim_way),
    .age          (age_way),
    .age_amount   (age_amount)
  );

  // RRPV WRITE
  // One write a cycle: the clear, a fill in its choose cycle, or a lookup in cycle 3. A fill's
  // read slot holds no lookup, so its update never meets a lookup's.
  assign fill_update   = (fill_state == FILL_CHOOSE) && !fill_drop;
  assign lookup_update = (hit_good | walk_good) != 4'd0;

  always_comb begin
    rrpv_write_enable = 4'd0;
    rrpv_write_page   = s3_key_held.vpn[8:1];
    rrpv_write_region = s3_key_held.vpn[16:9];
    rrpv_write_value  = '0;
    if (slot_clear) begin
      rrpv_write_enable = 4'hf;
      rrpv_write_page   = slot_page_index;
      rrpv_write_region = slot_region_index;
    end else if (fill_update) begin
      rrpv_write_enable = victim_way | (age_way & {4{age_amount != 2'd0}});
      rrpv_write_page   = fill_page_index;
      rrpv_write_region = fill_region_index;
      for (int way = 0; way < 4; way++) begin
        rrpv_write_value[way] = victim_way[way] ? insert_value : rrpv_held[way] + age_amount;
      end
    end else if (lookup_update) begin
      rrpv_write_enable = hit_good | walk_good;
      for (int way = 0; way < 4; way++) begin
        rrpv_write_value[way] = (walk_good[way] && protect_walk) ? {1'b0, &rrpv_held[way]} : 2'd0;
      end
    end
  end

  // VICTIM OUT
  // The row is captured in the choose cycle and checked against the shootdown scope in the next,
  // so victim_valid comes one cycle after the write slot
  always_comb begin
    victim_select = '0;
    for (int way = 0; way < 4; way++) begin
      victim_select = victim_select | ({$bits(way_row_t){victim_way[way]}} & row_held[way]);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_update) begin
      victim_held <= victim_select;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_send <= 1'b0;
      victim_out  <= 1'b0;
    end else begin
      victim_send <= fill_update && ((victim_way & sendable) != 4'd0);
      victim_out  <= victim_send
                     && !(sd_scope.active && in_scope(sd_scope, victim_held.kind, victim_held.asid, victim_held.vpn));
    end
  end

  assign victim_valid = victim_out;
  assign victim_row   = victim_held;

  // FILL RETIRE
  always_ff @(posedge clk) begin
    if (reset) begin
      retire <= 1'b0;
    end else begin
      retire <= (fill_state == FILL_CHOOSE) && fill_held.from_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_state == FILL_CHOOSE) begin
      retire_id <= fill_held.id;
    end
  end

  assign fill_retire    = retire;
  assign fill_retire_id = retire_id;

  // BUSY
  assign busy = !slot_lookup || clear_active || clear_pending || inval_pending || inval_active
                || (fill_state != FILL_IDLE) || s2_lookup || s2_fill || s2_sweep_read || s2_sweep_write
                || s3_lookup || victim_send || victim_out || retire;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (reset) lookup_valid |-> lookup_slot);
  assert property (@(posedge clk) disable iff (reset) lookup_valid |-> (lookup_key.vpn[0] == 1'(BANK)));

endmodule
