// Core-side registers: context table, control, BIST, fault record and counters, behind the AHB crossing.
module register_file
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    power_on,
  input  logic                    core_open,
  // CROSSING FROM THE AHB SLAVE
  input  logic                    reg_req,        // synchronized on an ungated clock beside the gates
  input  logic [11:0]             reg_addr,       // stable while reg_req is high
  input  logic                    reg_write,
  input  logic [31:0]             reg_wdata,
  output logic                    reg_ack,
  output logic [31:0]             reg_rdata,      // held from the acknowledge until the next access
  output logic                    reg_error,      // held from the acknowledge until the next access
  // CONTEXT LOOKUP
  input  logic [15:0]             ctx_asid,
  output logic                    ctx_hit,
  output logic [35:0]             ctx_root,
  // CONTROL
  output logic [7:0]              pressure_threshold,
  output logic [3:0]              promote_threshold,
  output logic [3:0]              halving_shift,
  output logic                    bist_start,
  input  logic                    bist_busy,
  input  logic                    bist_done,
  input  logic [9:0]              bist_fail,
  input  logic                    shootdown_busy,
  input  logic                    walks_active,
  // EVENTS
  input  logic [EVENTS-1:0]       events,
  input  logic [EVENTS-1:0]       events_second,  // a second event of the same kind in the cycle
  input  logic                    fault_valid,
  input  logic [3:0]              fault_cause,
  input  logic [2:0]              fault_level,
  input  logic [15:0]             fault_asid,
  input  logic [35:0]             fault_vpn
);

  localparam logic [31:0] ID_VALUE = 32'h5754_4C42;

  // WORD ADDRESSES (system block)
  localparam logic [3:0] WORD_ID            = 4'h0;
  localparam logic [3:0] WORD_STATUS        = 4'h1;
  localparam logic [3:0] WORD_CONTROL       = 4'h2;
  localparam logic [3:0] WORD_BIST_CONTROL  = 4'h3;
  localparam logic [3:0] WORD_BIST_STATUS   = 4'h4;
  localparam logic [3:0] WORD_FAULT_INFO    = 4'h5;
  localparam logic [3:0] WORD_FAULT_VPN     = 4'h6;
  localparam logic [3:0] WORD_COUNTER_CLEAR = 4'h7;

  // CROSSING
  // The address and data come from fabric flops that hold still while the request is high,
  // so they are sampled directly once the synchronized request is seen.
  logic access;
  logic write_strobe;

  assign access       = reg_req & ~reg_ack & ~reset;
  assign write_strobe = access & reg_write & core_open;

  // A core reset only delays an access. It leaves the acknowledge and the error flag alone, because the fabric
  // reads the flag up to three of its cycles after the acknowledge rose.
  always_ff @(posedge clk) begin
    if (power_on) begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
    end else if (access) begin
      reg_ack   <= 1'b1;
      reg_error <= ~core_open;
    end else if (~reg_req) begin
      reg_ack   <= 1'b0;
    end
  end

  // DECODE
  logic        system_block;
  logic        context_block;
  logic [3:0]  word;
  logic [3:0]  context_index;
  logic [1:0]  context_field;

  assign system_block  = reg_addr[11:6] == 6'd0;
  assign context_block = reg_addr[11:8] == 4'h1;
  assign word          = reg_addr[5:2];
  assign context_index = reg_addr[7:4];
  assign context_field = reg_addr[3:2];

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      pressure_threshold <= 8'd16;
      promote_threshold  <= 4'd8;
      halving_shift      <= 4'd4;
    end else if (write_strobe & system_block & (word == WORD_CONTROL)) begin
      pressure_threshold <= reg_wdata[7:0];
      promote_threshold  <= reg_wdata[11:8];
      halving_shift      <= reg_wdata[15:12];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_strobe & system_block & (word == WORD_BIST_CONTROL) & reg_wdata[0];
    end
  end

  // FAULT RECORD
  logic        fault_seen;
  logic [3:0]  fault_cause_q;
  logic [2:0]  fault_level_q;
  logic [15:0] fault_asid_q;
  logic [35:0] fault_vpn_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_seen    <= 1'b0;
      fault_cause_q <= '0;
      fault_level_q <= '0;
      fault_asid_q  <= '0;
      fault_vpn_q   <= '0;
    end else if (fault_valid) begin
      fault_seen    <= 1'b1;
      fault_cause_q <= fault_cause;
      fault_level_q <= fault_level;
      fault_asid_q  <= fault_asid;
      fault_vpn_q   <= fault_vpn;
    end
  end

  // EVENT COUNTERS
  logic                   counter_clear;
  logic [EVENTS-1:0][31:0] counter;

  assign counter_clear = write_strobe & system_block & (word == WORD_COUNTER_CLEAR);

  always_ff @(posedge clk) begin
    if (reset | counter_clear) begin
      counter <= '0;
    end else begin
      for (int event_index = 0; event_index < EVENTS; event_index++) begin
        counter[event_index] <= counter[event_index] + 32'(events[event_index]) + 32'(events_second[event_index]);
      end
    end
  end

  // CONTEXT TABLE
  logic [CONTEXTS-1:0]        context_valid;
  logic [CONTEXTS-1:0][15:0]  context_asid;
  logic [CONTEXTS-1:0][35:0]  context_root;

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic selected;

    assign selected = write_strobe & context_block & (context_index == 4'(index));

    always_ff @(posedge clk) begin
      if (reset) begin
        context_valid[index] <= 1'b0;
      end else if (selected & (context_field == 2'd0)) begin
        context_valid[index] <= reg_wdata[31];
      end
    end

    always_ff @(posedge clk) begin
      if (selected & (context_field == 2'd0)) begin
        context_asid[index] <= reg_wdata[15:0];
      end
      if (selected & (context_field == 2'd1)) begin
        context_root[index][31:0] <= reg_wdata;
      end
      if (selected & (context_field == 2'd2)) begin
        context_root[index][35:32] <= reg_wdata[3:0];
      end
    end
  end

  // CONTEXT LOOKUP
  // Sixteen compares and a four-level fold, so the lowest matching context wins
  logic [CONTEXTS-1:0]        match;
  logic [7:0]                 fold1_hit;
  logic [7:0][35:0]           fold1_root;
  logic [3:0]                 fold2_hit;
  logic [3:0][35:0]           fold2_root;
  logic [1:0]                 fold3_hit;
  logic [1:0][35:0]           fold3_root;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      match[index] = context_valid[index] & (context_asid[index] == ctx_asid);
    end
    for (int index = 0; index < 8; index++) begin
      fold1_hit[index]  = match[2*index] | match[2*index+1];
      fold1_root[index] = match[2*index] ? context_root[2*index] : context_root[2*index+1];
    end
    for (int index = 0; index < 4; index++) begin
      fold2_hit[index]  = fold1_hit[2*index] | fold1_hit[2*index+1];
      fold2_root[index] = fold1_hit[2*index] ? fold1_root[2*index] : fold1_root[2*index+1];
    end
    for (int index = 0; index < 2; index++) begin
      fold3_hit[index]  = fold2_hit[2*index] | fold2_hit[2*index+1];
      fold3_root[index] = fold2_hit[2*index] ? fold2_root[2*index] : fold2_root[2*index+1];
    end
  end

  assign ctx_hit  = fold3_hit[0] | fold3_hit[1];
  assign ctx_root = fold3_hit[0] ? fold3_root[0] : fold3_root[1];

  // READ DATA
  logic [31:0] system_data;
  logic [31:0] context_data;
  logic [31:0] read_data;

  always_comb begin
    case (word)
      WORD_ID:            system_data = ID_VALUE;
      WORD_STATUS:        system_data = {29'd0, walks_active, shootdown_busy, bist_busy};
      WORD_CONTROL:       system_data = {16'd0, halving_shift, promote_threshold, pressure_threshold};
      WORD_BIST_CONTROL:  system_data = {31'd0, bist_busy};
      WORD_BIST_STATUS:   system_data = {15'd0, bist_done, 6'd0, bist_fail};
      WORD_FAULT_INFO:    system_data = {fault_asid_q, 4'd0, fault_vpn_q[35:32], fault_seen, fault_level_q, fault_cause_q};
      WORD_FAULT_VPN:     system_data = fault_vpn_q[31:0];
      WORD_COUNTER_CLEAR: system_data = '0;
      default:            system_data = counter[word[2:0]];
    endcase
  end

  always_comb begin
    case (context_field)
      2'd0:    context_data = {context_valid[context_index], 15'd0, context_asid[context_index]};
      2'd1:    context_data = context_root[context_index][31:0];
      2'd2:    context_data = {28'd0, context_root[context_index][35:32]};
      default: context_data = '0;
    endcase
  end

  always_comb begin
    if (system_block) begin
      read_data = system_data;
    end else if (context_block) begin
      read_data = context_data;
    end else begin
      read_data = '0;
    end
  end

  // Read data is held from the access until the next one, which is after the fabric saw the acknowledge
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= core_open ? read_data : '0;
    end
  end

endmodule
