`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  // CLOCKS AND TEST PINS
  // The test controller's protocol: every clock low while scan_en changes, shift at 200 MHz in four phases
  logic        clk_core     = 1'b0;
  logic        clk_fabric   = 1'b0;
  logic [3:0]  scan_clk     = '0;
  logic        core_rst_n   = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        test_mode    = 1'b1;
  logic        scan_en      = 1'b1;
  logic [15:0] scan_in      = '0;
  logic [15:0] scan_out;

  wallaby_tlb dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .scan_clk0       (scan_clk[0]),
    .scan_clk1       (scan_clk[1]),
    .scan_clk2       (scan_clk[2]),
    .scan_clk3       (scan_clk[3]),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .l1_req_valid    (4'd0),
    .l1_req_ready    (),
    .l1_req_vpn      (144'd0),
    .l1_req_asid     (64'd0),
    .l1_req_tag      (24'd0),
    .l1_rsp_valid    (),
    .l1_rsp_ready    (4'd0),
    .l1_rsp_tag      (),
    .l1_rsp_ppn      (),
    .l1_rsp_perm     (),
    .l1_rsp_page_2m  (),
    .l1_rsp_fault    (),
    .axi_arvalid     (),
    .axi_arready     (1'b0),
    .axi_arid        (),
    .axi_araddr      (),
    .axi_rvalid      (1'b0),
    .axi_rready      (),
    .axi_rid         (3'd0),
    .axi_rdata       (64'd0),
    .axi_rresp       (2'd0),
    .shootdown_valid (1'b0),
    .shootdown_ready (),
    .shootdown_scope (2'd0),
    .shootdown_asid  (16'd0),
    .shootdown_vpn   (36'd0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       (12'd0),
    .ahb_htrans      (2'd0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hwdata      (32'd0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (),
    .ahb_hreadyout   (),
    .ahb_hresp       ()
  );

  // STREAMS
  localparam int FLUSH = 64;
  localparam int LOAD  = LONGEST + FLUSH;

  logic stream_in [16][LOAD];
  logic observed [16][LOAD];
  int   flush_errors   = 0;
  int   load_errors    = 0;
  int   switch_edges   = 0;
  int   double_edges   = 0;
  int   capture_errors = 0;
  int   unload_errors  = 0;
  int   captured_flops = 0;

  // Each phase presents its chains' bits and reads their outputs 0.5 ns ahead of its rising edge
  task automatic shift_phase(int phase, int cycles);
    #(phase * 1.25);
    for (int n = 0; n < cycles; n++) begin
      for (int c = 4 * phase; c < 4 * phase + 4; c++) begin
        observed[c][n] = scan_out[c];
        scan_in[c] = stream_in[c][n];
      end
      #0.5 scan_clk[phase] = 1'b1;
      #2.5 scan_clk[phase] = 1'b0;
      #2.0;
    end
  endtask

  task automatic shift(int cycles);
    for (int c = 0; c < 16; c++) begin
      for (int n = 0; n < LOAD; n++) stream_in[c][n] = 1'($urandom);
    end
    fork
      shift_phase(0, cycles);
      shift_phase(1, cycles);
      shift_phase(2, cycles);
      shift_phase(3, cycles);
    join
    #5;
  endtask

  function automatic int total_edges();
    int sum = 0;
    for (int i = 0; i < FLOPS; i++) sum += edges[i];
    return sum;
  endfunction

  logic loaded_q [FLOPS];
  logic expected_q [FLOPS];
  logic d_core [FLOPS];
  int   edges_core [FLOPS];
  int   seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Both resets pulse with every clock low, so the reset synchronizers start known
    #5 core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #5 core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #5;

    // FLUSH AND LOAD
    // A bit shifted in appears at scan_out after as many edges as the chain has flops, inverted once per flop
    shift(LOAD);
    for (int c = 0; c < 16; c++) begin
      for (int n = LENGTH[c]; n < LOAD; n++) begin
        if (observed[c][n] !== (stream_in[c][n - LENGTH[c]] ^ 1'(LENGTH[c] & 1))) begin
          if (flush_errors < 10) $display("flush: chain %0d bit %0d reads %b", c, n, observed[c][n]);
          flush_errors++;
        end
      end
    end

    // Flop j of a chain holds the bit that entered j edges before the last, inverted j times
    sample_qn();
    for (int c = 0; c < 16; c++) begin
      for (int j = 0; j < LENGTH[c]; j++) begin
        loaded_q[FIRST[c] + j] = stream_in[c][LOAD - 1 - j] ^ 1'(j & 1);
        if (sampled_qn[FIRST[c] + j] !== ~loaded_q[FIRST[c] + j]) load_errors++;
      end
    end

    // CAPTURE
    // scan_en falls and rises with every clock low; no flop may see an edge then, and each at most one in capture
    for (int i = 0; i < FLOPS; i++) edges[i] = 0;
    #5 scan_en = 1'b0;
    #5 switch_edges += total_edges();
    sample_d();
    d_core = sampled_d;
    #0.5 clk_core = 1'b1;
    #0.5555 clk_core = 1'b0;
    #5 edges_core = edges;
    sample_d();
    #0.5 clk_fabric = 1'b1;
    #1.0 clk_fabric = 1'b0;
    #5;
    for (int i = 0; i < FLOPS; i++) begin
      if (edges[i] > 1) double_edges++;
      if (edges_core[i] == 1) expected_q[i] = d_core[i];
      else if (edges[i] == 1) expected_q[i] = sampled_d[i];
      else expected_q[i] = loaded_q[i];
      if (edges[i] == 1 && expected_q[i] !== loaded_q[i]) captured_flops++;
    end
    for (int i = 0; i < FLOPS; i++) edges[i] = 0;
    scan_en = 1'b1;
    #5 switch_edges += total_edges();
    sample_qn();
    for (int i = 0; i < FLOPS; i++) begin
      if (sampled_qn[i] !== ~expected_q[i]) capture_errors++;
    end

    // UNLOAD
    // Read before edge n, the last flop shows the state of flop L-1-n, inverted n times on the way
    shift(LONGEST);
    for (int c = 0; c < 16; c++) begin
      for (int n = 0; n < LENGTH[c]; n++) begin
        if (observed[c][n] !== (~expected_q[FIRST[c] + LENGTH[c] - 1 - n] ^ 1'(n & 1))) begin
          if (unload_errors < 10) $display("unload: chain %0d bit %0d reads %b", c, n, observed[c][n]);
          unload_errors++;
        end
      end
    end

    $display("flush %0d and load %0d mismatches, %0d edges while scan_en changed, %0d flops with two capture edges",
             flush_errors, load_errors, switch_edges, double_edges);
    $display("capture %0d mismatches (%0d flops changed), unload %0d mismatches", capture_errors, captured_flops,
             unload_errors);
    $display("FIGURE scan_sim_errors %0d", flush_errors + load_errors + switch_edges + double_edges + capture_errors
             + unload_errors);
    if (flush_errors + load_errors + switch_edges + double_edges + capture_errors + unload_errors == 0 && captured_flops > 0)
      $display("PASS: 16 chains flush, load, capture once with clocks low around scan_en and unload as expected");
    else begin
      $display("FAIL: the shift, capture and shift sequence misses its expectation");
      $fatal(1, "scan simulation failed");
    end
    $finish;
  end

endmodule
