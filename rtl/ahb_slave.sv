// AHB-Lite slave on clk_fabric and the fabric side of the request/acknowledge crossing.
module ahb_slave (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic                    reg_req,
  output logic [11:0]             reg_addr,
  output logic                    reg_write,
  output logic [31:0]             reg_wdata,
  input  logic                    reg_ack,        // core flop, synchronized here
  input  logic [31:0]             reg_rdata,
  input  logic                    reg_error,
  input  logic                    core_open       // core flop, synchronized here
);

  typedef enum logic [2:0] {
    STATE_IDLE,                                   // ready, and the OKAY cycle of a finished transfer
    STATE_DATA,                                   // data phase, request not yet raised
    STATE_WAIT,                                   // request raised, waiting for the acknowledge
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t state;

  // SYNCHRONIZERS
  logic ack_seen;
  logic open_seen;

  sync_cell u_ack_sync (
    .clk   (clk),
    .reset (reset),
    .d     (reg_ack),
    .q     (ack_seen)
  );

  sync_cell u_open_sync (
    .clk   (clk),
    .reset (reset),
    .d     (core_open),
    .q     (open_seen)
  );

  // QUIET TIME
  // A request may rise only after four fabric cycles with request and acknowledge both low.
  // A request dropped by a fabric reset or an abort can still draw a late acknowledge from
  // the core, and the wait is long enough for that pulse to be seen here and waited out.
  logic [2:0] quiet_count;
  logic       may_request;

  always_ff @(posedge clk) begin
    if (reset | reg_req | ack_seen) begin
      quiet_count <= '0;
    end else if (quiet_count != 3'd4) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign may_request = (quiet_count == 3'd4) & ~ack_seen;

  // ADDRESS PHASE
  logic transfer;
  logic accepting;
  logic mapped;
  logic bad_access;

  assign accepting  = reset | (state == STATE_IDLE) | (state == STATE_ERROR_SECOND);
  assign transfer   = accepting & ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign mapped     = (ahb_haddr[11:6] == 6'd0) | (ahb_haddr[11:8] == 4'h1);
  assign bad_access = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~mapped;

  // The address and data flops take no reset, because only reg_req gives them meaning
  always_ff @(posedge clk) begin
    if (transfer) begin
      reg_addr  <= ahb_haddr;
      reg_write <= ahb_hwrite;
    end
    if ((state == STATE_DATA) & may_request) begin
      reg_wdata <= ahb_hwdata;
    end
    if ((state == STATE_WAIT) & ack_seen) begin
      ahb_hrdata <= reg_rdata;
    end
  end

  // TRANSFER CONTROL
  state_t state_next;

  // The synchronized core_open lags the core by up to three fabric cycles. A transfer therefore gives up only after
  // six cycles of waiting with the core closed, so one that starts just as the core opens is still served.
  logic [2:0] closed_count;
  logic       closed_long;

  always_ff @(posedge clk) begin
    if (reset | open_seen | (state != STATE_WAIT)) begin
      closed_count <= '0;
    end else if (~closed_long) begin
      closed_count <= closed_count + 3'd1;
    end
  end

  assign closed_long = closed_count == 3'd6;

  // The synchronized reset ends up to two cycles after the pin, and the master may start a transfer in either of them.
  // Such a transfer is taken and kept through the next reset cycle, so only the transfer in progress is lost.
  logic taken_in_reset;

  always_ff @(posedge clk) begin
    taken_in_reset <= reset & transfer;
  end

  always_comb begin
    state_next = state;
    case ((reset & ~taken_in_reset) ? STATE_IDLE : state)
      STATE_IDLE, STATE_ERROR_SECOND: begin
        if (transfer) begin
          state_next = bad_access ? STATE_ERROR_FIRST : STATE_DATA;
        end else begin
          state_next = STATE_IDLE;
        end
      end
      STATE_DATA: begin
        if (may_request) begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (ack_seen) begin
          state_next = reg_error ? STATE_ERROR_FIRST : STATE_IDLE;
        end else if (closed_long) begin
          state_next = STATE_ERROR_FIRST;
        end
      end
      default: begin
        state_next = STATE_ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    state         <= state_next;
    reg_req       <= state_next == STATE_WAIT;
    ahb_hreadyout <= (state_next == STATE_IDLE) | (state_next == STATE_ERROR_SECOND);
    ahb_hresp     <= (state_next == STATE_ERROR_FIRST) | (state_next == STATE_ERROR_SECOND);
  end

endmodule
