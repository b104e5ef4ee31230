// SRRIP victim choice among the candidate ways of one set.
module bank_victim_choice (
  input  logic [3:0]      candidate,
  input  logic [3:0]      free,        // invalid row or bad parity
  input  logic [3:0]      walk,
  input  logic            protect_walk,
  input  logic [3:0][1:0] rrpv,
  output logic [3:0]      victim,      // one-hot
  output logic [3:0]      age,         // ways raised by age_amount
  output logic [1:0]      age_amount
);

  logic [3:0] free_candidate;
  logic [3:0] unprotected;
  logic [3:0] eligible;
  logic [3:0] at_level [4];
  logic [3:0] oldest;

  // ELIGIBLE WAYS
  // Protected walk rows are passed over unless every candidate is one
  assign free_candidate = candidate & free;
  assign unprotected    = candidate & ~(walk & {4{protect_walk}});
  assign eligible       = (unprotected != 4'd0) ? unprotected : candidate;

  // HIGHEST RRPV
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int way = 0; way < 4; way++) begin
        at_level[level][way] = eligible[way] && (rrpv[way] == 2'(level));
      end
    end

    if (at_level[3] != 4'd0) begin
      oldest     = at_level[3];
      age_amount = 2'd0;
    end else if (at_level[2] != 4'd0) begin
      oldest     = at_level[2];
      age_amount = 2'd1;
    end else if (at_level[1] != 4'd0) begin
      oldest     = at_level[1];
      age_amount = 2'd2;
    end else begin
      oldest     = eligible;
      age_amount = 2'd3;
    end
  end

  // FIRST WAY OF THE CHOSEN GROUP
  always_comb begin
    if (free_candidate != 4'd0) begin
      victim = free_candidate & (~free_candidate + 4'd1);
      age    = 4'd0;
    end else begin
      victim = oldest & (~oldest + 4'd1);
      age    = eligible;
    end
  end

endmodule
