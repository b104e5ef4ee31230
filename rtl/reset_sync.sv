// Reset synchronizer: the pin asserts at any time, the output is applied synchronously.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic [1:0] stages;

  // Scan flops have no asynchronous clear, so the pin is sampled like data
  always_ff @(posedge clk) begin
    stages <= {stages[0], rst_n};
  end

  assign reset = ~stages[1];

endmodule
