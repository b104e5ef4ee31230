// March C- over the ten macros, with the drain before it and the invalidation after it.
module memory_bist
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [9:0]              fail,
  output logic                    close_ports,
  input  logic                    drained,
  output logic                    bist_active,
  output logic                    bist_ce,
  output logic                    bist_small_ce,
  output logic                    bist_we,
  output logic [7:0]              bist_addr,
  output logic                    bist_data,      // background bit, repeated over the row
  input  logic [7:0][127:0]       way_rdata,
  input  logic [1:0][45:0]        small_rdata,
  output logic                    clear_start,
  input  logic                    clear_busy
);

  localparam int SMALL_ROWS = 32;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CLOSE,                                  // ports closing, then wait for the drain
    STATE_MARCH,
    STATE_CHECK,                                  // compare of the last read
    STATE_CLEAR,
    STATE_CLEAR_RISE,
    STATE_CLEAR_FALL
  } state_t;

  state_t     state;
  logic [1:0] close_wait;

  // MARCH ELEMENTS
  // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
  logic [2:0] element;
  logic       second_op;                          // the write after a read at one address
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_value;
  logic       last_address;
  logic       step_address;
  logic       march_end;

  assign element_reads  = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_down   = (element == 3'd3) | (element == 3'd4);
  assign read_value     = (element == 3'd2) | (element == 3'd4);
  assign last_address   = bist_addr == (element_down ? 8'd0 : 8'd255);
  assign step_address   = ~element_reads | ~element_writes | second_op;
  assign march_end      = (element == 3'd5) & last_address;

  // Macro inputs come straight from these flops through the wrapper muxes
  logic [2:0] element_next;
  logic       second_op_next;
  logic [7:0] address_next;

  always_comb begin
    element_next   = element;
    second_op_next = 1'b0;
    address_next   = bist_addr;
    if (~step_address) begin
      second_op_next = 1'b1;
    end else if (last_address) begin
      element_next = element + 3'd1;
      address_next = ((element == 3'd2) | (element == 3'd3)) ? 8'd255 : 8'd0;
    end else begin
      address_next = element_down ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_ce       <= 1'b0;
      bist_small_ce <= 1'b0;
      bist_we       <= 1'b0;
    end else if ((state == STATE_CLOSE) & (close_wait == 2'd3) & drained) begin
      bist_ce       <= 1'b1;
      bist_small_ce <= 1'b1;
      bist_we       <= 1'b1;
    end else if ((state == STATE_MARCH) & ~march_end) begin
      bist_ce       <= 1'b1;
      bist_small_ce <= address_next < 8'(SMALL_ROWS);
      bist_we       <= (element_next == 3'd0) | second_op_next;
    end else begin
      bist_ce       <= 1'b0;
      bist_small_ce <= 1'b0;
      bist_we       <= 1'b0;
    end
  end

  // Address, element and background restart with every March
  always_ff @(posedge clk) begin
    if (state != STATE_MARCH) begin
      element   <= 3'd0;
      second_op <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
    end else begin
      element   <= element_next;
      second_op <= second_op_next;
      bist_addr <= address_next;
      bist_data <= (element_next == 3'd1) | (element_next == 3'd3);
    end
  end

  // COMPARE
  // Macro data arrives in the cycle after the read, so the compare runs one cycle behind
  logic       check_big;
  logic       check_small;
  logic       expected;
  logic [9:0] mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_big   <= 1'b0;
      check_small <= 1'b0;
    end else begin
      check_big   <= bist_ce & ~bist_we;
      check_small <= bist_small_ce & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expected <= read_value;
  end

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      mismatch[macro] = check_big & (way_rdata[macro] != {128{expected}});
    end
    for (int macro = 0; macro < 2; macro++) begin
      mismatch[8+macro] = check_small & (small_rdata[macro] != {46{expected}});
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state       <= STATE_IDLE;
      close_wait  <= '0;
      busy        <= 1'b0;
      close_ports <= 1'b0;
      bist_active <= 1'b0;
      clear_start <= 1'b0;
      done        <= 1'b0;
      fail        <= '0;
    end else begin
      clear_start <= 1'b0;
      fail        <= fail | mismatch;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_CLOSE;
            close_wait  <= '0;
            busy        <= 1'b1;
            close_ports <= 1'b1;
            done        <= 1'b0;
            fail        <= '0;
          end
        end
        // The ports close one cycle after close_ports, and a request or shootdown taken in
        // that cycle only shows in the busy signals a cycle later, so the drain is sampled late
        STATE_CLOSE: begin
          if (close_wait != 2'd3) begin
            close_wait <= close_wait + 2'd1;
          end else if (drained) begin
            state       <= STATE_MARCH;
            bist_active <= 1'b1;
          end
        end
        STATE_MARCH: begin
          if (march_end) begin
            state <= STATE_CHECK;
          end
        end
        STATE_CHECK: begin
          state       <= STATE_CLEAR;
          bist_active <= 1'b0;
          clear_start <= 1'b1;
        end
        STATE_CLEAR: begin
          state <= STATE_CLEAR_RISE;
        end
        STATE_CLEAR_RISE: begin
          if (clear_busy) begin
            state <= STATE_CLEAR_FALL;
          end
        end
        STATE_CLEAR_FALL: begin
          if (~clear_busy) begin
            state       <= STATE_IDLE;
            busy        <= 1'b0;
            close_ports <= 1'b0;
            done        <= 1'b1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
