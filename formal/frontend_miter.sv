// Two copies of the front end, the second with the round-robin mask of bank 0 reset to entry 0, run side by side.
module frontend_miter
  import wallaby_tlb_pkg::*;
(
  // the front end's inputs, taken from its RTL by formal.mk
`include "frontend_inputs.svh"
);

  logic        started = 1'b0;
  logic        reset_any;
  logic [3:0]  ready [2];
  logic [1:0]  valid [2];
  lookup_key_t [1:0] key [2];
  logic        busy [2];

  // Both copies begin in reset
  always_ff @(posedge clk) started <= 1'b1;
  assign reset_any = reset | ~started;

  request_frontend u_design (
    .*, .reset (reset_any), .l1_req_ready (ready[0]), .lookup_valid (valid[0]), .lookup_key (key[0]), .busy (busy[0])
  );

  request_frontend_mutant u_mutant (
    .*, .reset (reset_any), .l1_req_ready (ready[1]), .lookup_valid (valid[1]), .lookup_key (key[1]), .busy (busy[1])
  );

  // OUTPUTS AGREE
  always_comb begin
    if (started) begin
      assert (ready[0] == ready[1]);
      assert (valid[0] == valid[1]);
      assert (key[0] == key[1]);
      assert (busy[0] == busy[1]);
    end
  end

endmodule
