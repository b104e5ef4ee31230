// Lowest-index entry of minimum key, found bit by bit from the top.
module vb_min_select #(
  parameter int WIDTH   = 32,
  parameter int KEY_W   = 5,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0][KEY_W-1:0] key,
  output logic [INDEX_W-1:0]          index
);

  logic [WIDTH-1:0] candidate;
  logic             found;

  // KEEP THE CANDIDATES WITH A ZERO WHERE ANY HAS ONE
  always_comb begin
    logic [WIDTH-1:0] zero_here;

    candidate = '1;
    for (int bit_index = KEY_W - 1; bit_index >= 0; bit_index--) begin
      for (int entry = 0; entry < WIDTH; entry++) begin
        zero_here[entry] = candidate[entry] & ~key[entry][bit_index];
      end
      if (|zero_here) begin
        candidate = zero_here;
      end
    end
  end

  vb_priority_fold #(
    .WIDTH   (WIDTH),
    .INDEX_W (INDEX_W)
  ) u_first (
    .request (candidate),
    .found   (found),
    .index   (index)
  );

endmodule
