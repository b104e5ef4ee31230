// Phase root: functional clock or one shift clock, as an AND-OR mux.
module clock_mux (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic shift_select;
  logic func_select;

  // Select is static while the test controller holds every clock low
  AND2x2_ASAP7_75t_R u_select (
    .A (test_mode),
    .B (scan_en),
    .Y (shift_select)
  );

  INVx1_ASAP7_75t_R u_select_n (
    .A (shift_select),
    .Y (func_select)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_shift),
    .B2 (shift_select),
    .Y  (clk_out)
  );

endmodule
