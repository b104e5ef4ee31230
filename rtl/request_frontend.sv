// Skid buffers of the four L1 request ports and the crossbar onto the two banks.
module request_frontend
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [3:0]              l1_req_valid,
  output logic [3:0]              l1_req_ready,
  input  logic [143:0]            l1_req_vpn,
  input  logic [63:0]             l1_req_asid,
  input  logic [23:0]             l1_req_tag,
  input  logic                    ports_open,     // registered: not in reset, sweep or BIST
  input  shootdown_scope_t        sd_scope,       // registered: requests in scope wait
  input  logic [3:0]              rsp_pop,        // an answer left port p
  input  logic [4:0]              mq_free,        // registered free miss-queue entries
  input  logic                    vb_admit,       // registered: victim-buffer reads have room
  input  logic [1:0]              lookup_slot,    // registered: bank b takes a lookup this cycle
  output logic [1:0]              lookup_valid,   // cycle 1, one per bank
  output lookup_key_t [1:0]       lookup_key,
  output logic                    busy
);

  localparam int ENTRIES = 2 * PORTS;

  // SKID ENTRIES (entry 2p and 2p+1 belong to port p)
  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0]             entry_held;     // in the running shootdown's scope
  logic [ENTRIES-1:0][35:0]       entry_vpn;
  logic [ENTRIES-1:0][15:0]       entry_asid;
  logic [ENTRIES-1:0][5:0]        entry_tag;

  logic [PORTS-1:0][2:0]          owed;           // accepted, answer not yet popped
  logic [PORTS-1:0]               accept;
  logic [PORTS-1:0]               incoming_held;
  logic [ENTRIES-1:0]             capture;
  logic [ENTRIES-1:0]             issued;

  // READY
  // Only registers feed the ready outputs, so the L1 sees them early in the cycle
  for (genvar port = 0; port < PORTS; port++) begin : g_ready
    assign l1_req_ready[port] = ports_open
                              & ~(entry_valid[2*port] & entry_valid[2*port+1])
                              & (owed[port] < 3'(RSP_DEPTH));
  end

  // CAPTURE
  assign accept = l1_req_valid & l1_req_ready;

  for (genvar port = 0; port < PORTS; port++) begin : g_capture
    assign capture[2*port]   = accept[port] & ~entry_valid[2*port];
    assign capture[2*port+1] = accept[port] & entry_valid[2*port];

    // The scope is compared at the pins, so a new entry is held from its first cycle
    assign incoming_held[port] = sd_scope.active
                               & in_scope(sd_scope, ENTRY_4K, l1_req_asid[16*port +: 16], l1_req_vpn[36*port +: 36]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~issued) | capture;
    end
  end

  // The held flag is refreshed every cycle, one cycle behind sd_scope. A lookup issued
  // in the first active cycle is covered by the shootdown's drain like any earlier one.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (capture[entry]) begin
        entry_vpn[entry]  <= l1_req_vpn[36*(entry/2) +: 36];
        entry_asid[entry] <= l1_req_asid[16*(entry/2) +: 16];
        entry_tag[entry]  <= l1_req_tag[6*(entry/2) +: 6];
        entry_held[entry] <= incoming_held[entry/2];
      end else begin
        entry_held[entry] <= sd_scope.active & in_scope(sd_scope, ENTRY_4K, entry_asid[entry], entry_vpn[entry]);
      end
    end
  end

  // RESPONSE CREDIT
  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        owed[port] <= owed[port] + 3'(accept[port]) - 3'(rsp_pop[port]);
      end
    end
  end

  // BANK ARBITRATION
  // Every skid entry aimed at a bank competes for it, so a port can win both banks
  logic [BANKS-1:0][ENTRIES-1:0]  request;
  logic [BANKS-1:0][ENTRIES-1:0]  masked;
  logic [BANKS-1:0][ENTRIES-1:0]  grant;
  logic [BANKS-1:0][ENTRIES-1:0]  above_last;     // round-robin: entries after the last winner
  logic [BANKS-1:0]               want;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        request[bank][entry] = entry_valid[entry] & ~entry_held[entry] & (entry_vpn[entry][0] == bank[0]);
      end
      masked[bank] = request[bank] & above_last[bank];
      if (|masked[bank]) begin
        grant[bank] = masked[bank] & (~masked[bank] + 1'b1);
      end else begin
        grant[bank] = request[bank] & (~request[bank] + 1'b1);
      end
      want[bank] = |request[bank] & lookup_slot[bank] & vb_admit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      above_last <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lookup_valid[bank]) begin
          above_last[bank] <= ~(grant[bank] | (grant[bank] - 1'b1));
        end
      end
    end
  end

  // LOOKUP KEYS
  // One-hot AND-OR from the skid registers, kept short because it drives the macro addresses
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lookup_key[bank] = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (grant[bank][entry]) begin
          lookup_key[bank].port = lookup_key[bank].port | 2'(entry / 2);
          lookup_key[bank].tag  = lookup_key[bank].tag  | entry_tag[entry];
          lookup_key[bank].asid = lookup_key[bank].asid | entry_asid[entry];
          lookup_key[bank].vpn  = lookup_key[bank].vpn  | entry_vpn[entry];
        end
      end
    end
  end

  // MISS-QUEUE CREDIT
  // Lookups of the last three cycles are in flight and not yet counted in mq_free
  logic [2:0][1:0] issued_count;
  logic [2:0]      in_flight;
  logic            credit_one;
  logic            credit_two;
  logic            favour_bank;                    // which bank goes when only one may

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_count <= '0;
      in_flight    <= '0;
      favour_bank  <= 1'b0;
    end else begin
      issued_count <= {issued_count[1:0], 2'(lookup_valid[0]) + 2'(lookup_valid[1])};
      in_flight    <= in_flight + 3'(lookup_valid[0]) + 3'(lookup_valid[1]) - 3'(issued_count[2]);
      if (&want & credit_one & ~credit_two) begin
        favour_bank <= ~favour_bank;
      end
    end
  end

  assign credit_one = mq_free >= 5'(in_flight) + 5'd1;
  assign credit_two = mq_free >= 5'(in_flight) + 5'd2;

  assign lookup_valid[0] = want[0] & (credit_two | (credit_one & (~want[1] | ~favour_bank)));
  assign lookup_valid[1] = want[1] & (credit_two | (credit_one & (~want[0] | favour_bank)));

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      issued[entry] = (grant[0][entry] & lookup_valid[0]) | (grant[1][entry] & lookup_valid[1]);
    end
  end

  assign busy = |entry_valid | |issued_count;

endmodule
