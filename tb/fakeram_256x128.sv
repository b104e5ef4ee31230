// Behavioural model of the fakeram_256x128 macro: writes replace, reads return the old word.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [127:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] mem [256];
  string        stuck_name;
  logic         stuck;

  // PATH MATCH
  // A netlist names the macro by its flattened path: '/' between units, escaped, or with 'u_' ahead of it
  function automatic string plain(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "/") result = {result, "."};
      else if (path[i] != "\\" && path[i] != " ") result = {result, string'(path[i])};
    end
    return result;
  endfunction

  function automatic bit same_instance(string here, string wanted);
    if (here == wanted) return 1'b1;
    for (int i = 1; i < wanted.len(); i++) begin
      if (wanted[i-1] == "." && here == {wanted.substr(0, i - 1), "u_", wanted.substr(i, wanted.len() - 1)}) return 1'b1;
    end
    return 1'b0;
  endfunction

  // +stuck_ram=PATH holds bit 0 of that instance's reads at zero, to test BIST
  initial begin
    stuck = 1'b0;
    if ($value$plusargs("stuck_ram=%s", stuck_name)) begin
      stuck = same_instance(plain($sformatf("%m")), plain(stuck_name));
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= {mem[addr_in][127:1], mem[addr_in][0] & ~stuck};
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
