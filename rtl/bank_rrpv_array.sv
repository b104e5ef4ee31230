// SRRIP re-reference values of one bank, two bits per entry in flops.
module bank_rrpv_array (
  input  logic            clk,
  input  logic [7:0]      read_page_index,
  input  logic [7:0]      read_region_index,
  output logic [3:0][1:0] read_value,
  input  logic [3:0]      write_enable,
  input  logic [7:0]      write_page_index,
  input  logic [7:0]      write_region_index,
  input  logic [3:0][1:0] write_value
);

  logic [1:0] value [4][256];

  // READ
  // Ways 0 and 1 are indexed by page, ways 2 and 3 by region
  assign read_value[0] = value[0][read_page_index];
  assign read_value[1] = value[1][read_page_index];
  assign read_value[2] = value[2][read_region_index];
  assign read_value[3] = value[3][read_region_index];

  // WRITE
  always_ff @(posedge clk) begin
    if (write_enable[0]) begin
      value[0][write_page_index] <= write_value[0];
    end
    if (write_enable[1]) begin
      value[1][write_page_index] <= write_value[1];
    end
    if (write_enable[2]) begin
      value[2][write_region_index] <= write_value[2];
    end
    if (write_enable[3]) begin
      value[3][write_region_index] <= write_value[3];
    end
  end

endmodule
