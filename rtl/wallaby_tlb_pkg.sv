// Shared sizes, row formats and message types of the Wallaby-TLB.
package wallaby_tlb_pkg;

  // SIZES
  localparam int PORTS       = 4;
  localparam int BANKS       = 2;
  localparam int THREADS     = 8;
  localparam int MQ_DEPTH    = 16;
  localparam int RSP_DEPTH   = 6;
  localparam int WC_DEPTH    = 32;
  localparam int CONTEXTS    = 16;

  // ENTRY TYPES
  typedef enum logic [1:0] {
    ENTRY_INVALID = 2'd0,
    ENTRY_4K      = 2'd1,
    ENTRY_2M      = 2'd2,
    ENTRY_WALK    = 2'd3
  } entry_kind_t;

  typedef struct packed {
    logic u;
    logic x;
    logic w;
    logic r;
  } perm_t;

  // BANK ROW (one way of one set, 97 of 128 bits used)
  typedef struct packed {
    logic        parity_data;  // even parity over ppn, perm, promoted
    logic        parity_tag;   // even parity over kind, vpn, asid
    logic        promoted;
    perm_t       perm;
    logic [35:0] ppn;          // walk entry: level-1 table
    logic [15:0] asid;
    logic [35:0] vpn;
    entry_kind_t kind;
  } way_row_t;

  // LOOKUP KEY
  typedef struct packed {
    logic [1:0]  port;
    logic [5:0]  tag;
    logic [15:0] asid;
    logic [35:0] vpn;
  } lookup_key_t;

  // ANSWER TO ONE L1 REQUEST
  typedef struct packed {
    logic [5:0]  tag;
    logic [35:0] ppn;          // 4 KB frame of the requested page
    perm_t       perm;
    logic        page_2m;
    logic        fault;
  } response_t;

  // SHOOTDOWN SCOPE
  typedef enum logic [1:0] {
    SCOPE_PAGE = 2'd0,
    SCOPE_ASID = 2'd1,
    SCOPE_ALL  = 2'd2
  } scope_t;

  typedef struct packed {
    logic        active;       // scope held while a shootdown runs
    scope_t      scope;
    logic [15:0] asid;
    logic [35:0] vpn;
  } shootdown_scope_t;

  // FILL REQUEST INTO A BANK
  typedef struct packed {
    logic        from_walk;    // walker fill: retire is reported with id
    logic [3:0]  id;           // miss-queue leader
    way_row_t    row;
  } fill_t;

  // FAULT CAUSES
  typedef enum logic [3:0] {
    FAULT_NONE        = 4'd0,
    FAULT_NO_CONTEXT  = 4'd1,
    FAULT_INVALID     = 4'd2,
    FAULT_WRITE_ONLY  = 4'd3,
    FAULT_LEAF_LEVEL  = 4'd4,
    FAULT_POINTER_L1  = 4'd5,
    FAULT_MISALIGNED  = 4'd6,
    FAULT_HIGH_PPN    = 4'd7,
    FAULT_BUS_ERROR   = 4'd8
  } fault_cause_t;

  // EVENT COUNTERS
  localparam int EVENTS = 8;
  localparam int EVENT_LOOKUP    = 0;
  localparam int EVENT_BANK_HIT  = 1;
  localparam int EVENT_VB_HIT    = 2;
  localparam int EVENT_WALK      = 3;
  localparam int EVENT_FAULT     = 4;
  localparam int EVENT_SHOOTDOWN = 5;
  localparam int EVENT_PROMOTE   = 6;
  localparam int EVENT_PARITY    = 7;

  function automatic logic row_parity_tag(way_row_t row);
    return ^{row.kind, row.vpn, row.asid};
  endfunction

  function automatic logic row_parity_data(way_row_t row);
    return ^{row.ppn, row.perm, row.promoted};
  endfunction

  // Scope match of a translation or walk entry
  function automatic logic in_scope(shootdown_scope_t sd, entry_kind_t kind, logic [15:0] asid, logic [35:0] vpn);
    logic region_match;
    logic page_match;
    region_match = (vpn[35:9] == sd.vpn[35:9]);
    page_match   = (kind == ENTRY_4K) ? (vpn == sd.vpn) : region_match;
    case (sd.scope)
      SCOPE_PAGE: return (asid == sd.asid) && page_match;
      SCOPE_ASID: return asid == sd.asid;
      default:    return 1'b1;
    endcase
  endfunction

endpackage
