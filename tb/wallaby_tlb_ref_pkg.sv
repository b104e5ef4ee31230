package wallaby_tlb_ref_pkg;

  // ANSWER AND WALK RESULT
  typedef struct packed {
    logic [35:0] ppn;
    logic [3:0]  perm;                  // {U, X, W, R}
    logic        page_2m;
    logic        fault;
  } answer_t;

  typedef struct {
    answer_t     answer;
    int          cause;                 // 0 for a translation
    int          level;                 // level of the faulting PTE, 0 for no context
    int          reads;                 // PTE reads of a walk from the root
    logic [47:0] address [5];           // PTE address read at each level
  } walk_t;

  // PTE FLAGS
  localparam logic [7:0] PTE_V = 8'h01;
  localparam logic [7:0] PTE_R = 8'h02;
  localparam logic [7:0] PTE_W = 8'h04;
  localparam logic [7:0] PTE_X = 8'h08;
  localparam logic [7:0] PTE_U = 8'h10;
  localparam logic [7:0] PTE_G = 8'h20;
  localparam logic [7:0] PTE_A = 8'h40;
  localparam logic [7:0] PTE_D = 8'h80;
  localparam logic [7:0] PTE_RWXU = PTE_V | PTE_R | PTE_W | PTE_X | PTE_U;

  // FAULT CAUSES
  localparam int CAUSE_NO_CONTEXT = 1;
  localparam int CAUSE_INVALID    = 2;
  localparam int CAUSE_WRITE_ONLY = 3;
  localparam int CAUSE_LEAF_LEVEL = 4;
  localparam int CAUSE_POINTER_L1 = 5;
  localparam int CAUSE_MISALIGNED = 6;
  localparam int CAUSE_HIGH_PPN   = 7;
  localparam int CAUSE_BUS_ERROR  = 8;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  function automatic logic [63:0] make_pte(logic [43:0] ppn, logic [7:0] flags);
    return {10'd0, ppn, 2'd0, flags};
  endfunction

  function automatic logic [8:0] vpn_index(logic [35:0] vpn, int level);
    return vpn[9*(level-1) +: 9];
  endfunction

  function automatic logic [47:0] pte_address(logic [35:0] table_ppn, logic [35:0] vpn, int level);
    return {table_ppn, vpn_index(vpn, level), 3'b000};
  endfunction

  function automatic answer_t fault_answer();
    answer_t a;
    a = '0;
    a.fault = 1'b1;
    return a;
  endfunction

  function automatic string show(answer_t a);
    if (a.fault) return "fault";
    return $sformatf("ppn %h perm %h%s", a.ppn, a.perm, a.page_2m ? " 2M" : "");
  endfunction

  // PAGE TABLES, CONTEXTS AND OLD ANSWERS
  class ref_model;
    logic [63:0]  word  [logic [44:0]];   // by PA[47:3]
    logic [1:0]   rresp [logic [44:0]];   // error response injected at a PTE address
    longint       freed [logic [35:0]];   // table frame, edge from which it may not be read
    bit           table_frame [logic [35:0]];

    bit           ctx_valid [16];
    logic [15:0]  ctx_asid  [16];
    logic [35:0]  ctx_root  [16];

    typedef struct {
      logic [15:0] asid;
      logic [35:0] vpn;
      answer_t     answer;
      longint      expires;                 // old answer may be delivered before this edge
    } old_t;
    old_t old_answers [$];

    function new();
      clear_contexts();
    endfunction

    function void clear_contexts();
      for (int n = 0; n < 16; n++) begin
        ctx_valid[n] = 1'b0;
        ctx_asid[n]  = '0;
        ctx_root[n]  = '0;
      end
    endfunction

    // frames are drawn at random so that every address and PPN bit moves
    function logic [35:0] new_table();
      logic [35:0] frame;
      do frame = {4'($urandom()), 32'($urandom())};
      while (table_frame.exists(frame) || frame == 36'd0);
      table_frame[frame] = 1'b1;
      return frame;
    endfunction

    function logic [35:0] new_page(bit aligned_2m);
      logic [35:0] page;
      page = {4'($urandom()), 32'($urandom())};
      if (aligned_2m) page[8:0] = 9'd0;
      return page;
    endfunction

    function logic [63:0] read(logic [47:0] address);
      if (word.exists(address[47:3])) return word[address[47:3]];
      return 64'd0;
    endfunction

    function void write(logic [47:0] address, logic [63:0] value);
      word[address[47:3]] = value;
    endfunction

    function logic [1:0] response(logic [47:0] address);
      if (rresp.exists(address[47:3])) return rresp[address[47:3]];
      return 2'b00;
    endfunction

    function void inject_error(logic [47:0] address, logic [1:0] code);
      rresp[address[47:3]] = code;
    endfunction

    function void clear_error(logic [47:0] address);
      if (rresp.exists(address[47:3])) rresp.delete(address[47:3]);
    endfunction

    // table at the given level on the path of vpn, made where missing
    function logic [35:0] table_at(logic [35:0] root, logic [35:0] vpn, int level);
      logic [35:0] t;
      logic [47:0] a;
      logic [63:0] p;
      t = root;
      for (int l = 4; l > level; l--) begin
        a = pte_address(t, vpn, l);
        p = read(a);
        if (!p[0] || p[1] || p[3]) begin
          logic [35:0] n;
          n = new_table();
          write(a, make_pte({8'd0, n}, PTE_V));
          t = n;
        end else begin
          t = p[45:10];
        end
      end
      return t;
    endfunction

    function logic [47:0] slot(logic [35:0] root, logic [35:0] vpn, int level);
      return pte_address(table_at(root, vpn, level), vpn, level);
    endfunction

    // ignored PTE fields (G, A, D, software and reserved bits) may hold anything
    function void map_4k(logic [35:0] root, logic [35:0] vpn, logic [35:0] ppn, logic [7:0] flags,
                         logic [63:0] ignored = '0);
      write(slot(root, vpn, 1), make_pte({8'd0, ppn}, flags | PTE_V) | (ignored & 64'hffc0_0000_0000_03e0));
    endfunction

    function void map_2m(logic [35:0] root, logic [35:0] vpn, logic [35:0] ppn, logic [7:0] flags,
                         logic [63:0] ignored = '0);
      write(slot(root, vpn, 2), make_pte({8'd0, ppn}, flags | PTE_V) | (ignored & 64'hffc0_0000_0000_03e0));
    endfunction

    function void set_pte(logic [35:0] root, logic [35:0] vpn, int level, logic [63:0] value);
      write(slot(root, vpn, level), value);
    endfunction

    // fill a whole table frame with one value, as when software reuses it
    function void reuse_frame(logic [35:0] frame, logic [63:0] value);
      for (int i = 0; i < 512; i++) write({frame, i[8:0], 3'b000}, value);
    endfunction

    function void free_frame(logic [35:0] frame, longint edge_number);
      freed[frame] = edge_number;
    endfunction

    function int context_of(logic [15:0] asid);
      for (int n = 0; n < 16; n++) begin
        if (ctx_valid[n] && ctx_asid[n] == asid) return n;
      end
      return -1;
    endfunction

    function walk_t walk_from(logic [35:0] root, logic [35:0] vpn, int start_level);
      walk_t w;
      logic [35:0] t;
      logic [63:0] p;
      logic [47:0] a;
      bit leaf;
      w.answer = fault_answer();
      w.cause  = 0;
      w.level  = 0;
      w.reads  = 0;
      for (int l = 0; l < 5; l++) w.address[l] = '0;
      t = root;
      for (int level = start_level; level >= 1; level--) begin
        a = pte_address(t, vpn, level);
        w.address[level] = a;
        w.reads++;
        w.level = level;
        if (response(a) != 2'b00) begin
          w.cause = CAUSE_BUS_ERROR;
          return w;
        end
        p = read(a);
        leaf = p[1] | p[3];
        if (!p[0]) w.cause = CAUSE_INVALID;
        else if (p[2] && !p[1]) w.cause = CAUSE_WRITE_ONLY;
        else if (leaf && level >= 3) w.cause = CAUSE_LEAF_LEVEL;
        else if (!leaf && level == 1) w.cause = CAUSE_POINTER_L1;
        else if (p[53:46] != 8'd0) w.cause = CAUSE_HIGH_PPN;
        else if (leaf && level == 2 && p[18:10] != 9'd0) w.cause = CAUSE_MISALIGNED;
        if (w.cause != 0) return w;
        if (leaf) begin
          w.answer.fault   = 1'b0;
          w.answer.perm    = {p[4], p[3], p[2], p[1]};
          w.answer.page_2m = (level == 2);
          w.answer.ppn     = (level == 2) ? {p[45:19], vpn[8:0]} : p[45:10];
          return w;
        end
        t = p[45:10];
      end
      return w;
    endfunction

    function walk_t walk(logic [15:0] asid, logic [35:0] vpn);
      walk_t w;
      int n;
      n = context_of(asid);
      if (n < 0) begin
        w.answer = fault_answer();
        w.cause  = CAUSE_NO_CONTEXT;
        w.level  = 0;
        w.reads  = 0;
        for (int l = 0; l < 5; l++) w.address[l] = '0;
        return w;
      end
      return walk_from(ctx_root[n], vpn, 4);
    endfunction

    function answer_t translate(logic [15:0] asid, logic [35:0] vpn);
      walk_t w;
      w = walk(asid, vpn);
      return w.answer;
    endfunction

    // Before software changes a table, the answer it replaces stays legal expires a shootdown covers it.
    function void keep_old(logic [15:0] asid, logic [35:0] vpn);
      old_t o;
      o.asid   = asid;
      o.vpn    = vpn;
      o.answer = translate(asid, vpn);
      o.expires  = NEVER;
      old_answers.push_back(o);
    endfunction

    function bit covers(int scope, logic [15:0] sd_asid, logic [35:0] sd_vpn, logic [15:0] asid, logic [35:0] vpn,
                        bit page_2m);
      if (scope == 0) return asid == sd_asid && (vpn == sd_vpn || (page_2m && vpn[35:9] == sd_vpn[35:9]));
      if (scope == 1) return asid == sd_asid;
      return 1'b1;
    endfunction

    function void shootdown_done(int scope, logic [15:0] sd_asid, logic [35:0] sd_vpn, longint edge_number);
      foreach (old_answers[i]) begin
        if (old_answers[i].expires == NEVER &&
            covers(scope, sd_asid, sd_vpn, old_answers[i].asid, old_answers[i].vpn, old_answers[i].answer.page_2m)) begin
          old_answers[i].expires = edge_number;
        end
      end
    endfunction

    function bit old_allowed(logic [15:0] asid, logic [35:0] vpn, answer_t answer, longint edge_number);
      foreach (old_answers[i]) begin
        if (old_answers[i].asid == asid && old_answers[i].vpn == vpn && old_answers[i].answer == answer &&
            edge_number < old_answers[i].expires) return 1'b1;
      end
      return 1'b0;
    endfunction

    // after a core reset or BIST nothing cached may answer
    function void forget_old(longint edge_number);
      foreach (old_answers[i]) begin
        if (old_answers[i].expires > edge_number) old_answers[i].expires = edge_number;
      end
    endfunction
  endclass

endpackage
