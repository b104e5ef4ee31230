// Behavioural model of the fakeram_32x46 macro: writes replace, reads return the old word.
module fakeram_32x46 (
  output logic [45:0] rd_out,
  input  logic [4:0]  addr_in,
  input  logic        we_in,
  input  logic [45:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [45:0] mem [32];
  logic        stuck;

  initial stuck = fakeram_path_pkg::stuck_here($sformatf("%m"));

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= {mem[addr_in][45:1], mem[addr_in][0] & ~stuck};
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
