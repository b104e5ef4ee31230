// Shootdown port: holds requests in scope, invalidates every store, fences walks and drains answers.
module shootdown_unit
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    ports_open,
  input  logic                    shootdown_valid,
  output logic                    shootdown_ready,
  input  logic [1:0]              shootdown_scope,
  input  logic [15:0]             shootdown_asid,
  input  logic [35:0]             shootdown_vpn,
  output shootdown_scope_t        sd_scope,       // registered
  output logic                    inval_pulse,
  input  logic [1:0]              bank_inval_busy,
  input  logic                    walker_fenced_busy,
  input  logic [3:0][2:0]         rsp_occupancy,
  input  logic [3:0]              rsp_pop,
  output logic                    shootdown_event,
  output logic                    busy
);

  // Lookups issued before the capture clear the bank pipeline, the miss queue stages and the
  // victim-buffer read queue within this many cycles.
  localparam logic [4:0] DRAIN_CYCLES  = 5'd12;
  // The miss queue answers one request a cycle, so up to 16 answers of fenced walks and their
  // pipeline reach the response queue within this many cycles of the last fenced walk ending.
  localparam logic [4:0] SETTLE_CYCLES = 5'd18;

  typedef enum logic [2:0] {
    PHASE_IDLE   = 3'd0,
    PHASE_DRAIN  = 3'd1,
    PHASE_INVAL  = 3'd2,
    PHASE_FENCE  = 3'd3,   // banks sweeping, fenced walks ending
    PHASE_SETTLE = 3'd4,
    PHASE_ANSWER = 3'd5    // answers queued before this point leaving
  } phase_t;

  phase_t          phase;
  logic [4:0]      count;
  logic [3:0][2:0] remaining;
  logic            complete;
  logic            capture;
  logic            answers_out;

  assign capture = (phase == PHASE_IDLE) && shootdown_valid && ports_open && !complete;

  always_comb begin
    answers_out = 1'b1;
    for (int port = 0; port < 4; port++) begin
      if (remaining[port] != 3'd0) begin
        answers_out = 1'b0;
      end
    end
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= PHASE_IDLE;
      inval_pulse <= 1'b0;
      complete    <= 1'b0;
    end else begin
      inval_pulse <= 1'b0;
      complete    <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (capture) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (count == 5'd1) begin
            phase       <= PHASE_INVAL;
            inval_pulse <= 1'b1;
          end
        end
        PHASE_INVAL: begin
          phase <= PHASE_FENCE;
        end
        // The first cycle is skipped, so the busy flags raised by the pulse are seen
        PHASE_FENCE: begin
          if ((count == 5'd0) && !(|bank_inval_busy) && !walker_fenced_busy) begin
            phase <= PHASE_SETTLE;
          end
        end
        PHASE_SETTLE: begin
          if (count == 5'd1) begin
            phase <= PHASE_ANSWER;
          end
        end
        PHASE_ANSWER: begin
          if (answers_out) begin
            phase    <= PHASE_IDLE;
            complete <= 1'b1;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // CYCLE COUNT
  always_ff @(posedge clk) begin
    if (capture) begin
      count <= DRAIN_CYCLES;
    end else if (phase == PHASE_INVAL) begin
      count <= 5'd1;
    end else if ((phase == PHASE_FENCE) && (count == 5'd0)) begin
      count <= SETTLE_CYCLES;
    end else if (count != 5'd0) begin
      count <= count - 5'd1;
    end
  end

  // ANSWER DRAIN
  // Occupancy is taken when the settle ends, and the pops of that cycle already count against it
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (phase == PHASE_SETTLE) begin
        remaining[port] <= rsp_occupancy[port] - 3'(rsp_pop[port]);
      end else if (rsp_pop[port] && (remaining[port] != 3'd0)) begin
        remaining[port] <= remaining[port] - 3'd1;
      end
    end
  end

  // SCOPE
  always_ff @(posedge clk) begin
    if (reset) begin
      sd_scope.active <= 1'b0;
    end else if (capture) begin
      sd_scope.active <= 1'b1;
    end else if (phase == PHASE_ANSWER && answers_out) begin
      sd_scope.active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      sd_scope.scope <= (shootdown_scope == 2'd3) ? SCOPE_ALL : scope_t'(shootdown_scope);
      sd_scope.asid  <= shootdown_asid;
      sd_scope.vpn   <= shootdown_vpn;
    end
  end

  assign shootdown_ready = complete;
  assign shootdown_event = complete;
  assign busy            = (phase != PHASE_IDLE) || complete;

endmodule
