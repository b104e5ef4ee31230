`timescale 1ns/1ps

module reset_tb;

  // CLOCKS AND RESETS
  logic clk_core     = 1'b0;
  logic clk_fabric   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #0.5555 clk_core = ~clk_core;
  always #1.0 clk_fabric = ~clk_fabric;

  // PORTS
  logic [3:0]   l1_req_ready;
  logic [3:0]   l1_rsp_valid;
  logic [23:0]  l1_rsp_tag;
  logic [143:0] l1_rsp_ppn;
  logic [15:0]  l1_rsp_perm;
  logic [3:0]   l1_rsp_page_2m;
  logic [3:0]   l1_rsp_fault;
  logic         axi_arvalid;
  logic [2:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic         axi_rready;
  logic         shootdown_ready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [15:0]  scan_out;

  wallaby_tlb dut (
    .clk_core        (clk_core),
    .clk_fabric      (clk_fabric),
    .scan_clk0       (1'b0),
    .scan_clk1       (1'b0),
    .scan_clk2       (1'b0),
    .scan_clk3       (1'b0),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .l1_req_valid    (4'd0),
    .l1_req_ready    (l1_req_ready),
    .l1_req_vpn      (144'd0),
    .l1_req_asid     (64'd0),
    .l1_req_tag      (24'd0),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_ready    (4'hf),
    .l1_rsp_tag      (l1_rsp_tag),
    .l1_rsp_ppn      (l1_rsp_ppn),
    .l1_rsp_perm     (l1_rsp_perm),
    .l1_rsp_page_2m  (l1_rsp_page_2m),
    .l1_rsp_fault    (l1_rsp_fault),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (1'b1),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rid         (3'd0),
    .axi_rdata       (64'd0),
    .axi_rresp       (2'd0),
    .shootdown_valid (1'b0),
    .shootdown_ready (shootdown_ready),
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
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp)
  );

  // Handshakes and responses that a neighbour acts on, whatever the data beside them
  logic [12:0] controls;
  assign controls = {l1_req_ready, l1_rsp_valid, axi_arvalid, axi_rready, shootdown_ready, ahb_hreadyout, ahb_hresp};

  localparam string NAMES [13] = '{
    "l1_req_ready[3]", "l1_req_ready[2]", "l1_req_ready[1]", "l1_req_ready[0]",
    "l1_rsp_valid[3]", "l1_rsp_valid[2]", "l1_rsp_valid[1]", "l1_rsp_valid[0]",
    "axi_arvalid", "axi_rready", "shootdown_ready", "ahb_hreadyout", "ahb_hresp"
  };

  int reset_cycles = 16;
  int check_cycles = 200;
  int unknown      = 0;
  logic [12:0] seen_unknown = '0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    repeat (reset_cycles) @(negedge clk_core);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // from the first core edge after release
    @(posedge clk_core);
    repeat (check_cycles) begin
      @(negedge clk_core);
      for (int i = 0; i < 13; i++) begin
        if ($isunknown(controls[12 - i]) && !seen_unknown[12 - i]) begin
          seen_unknown[12 - i] = 1'b1;
          unknown++;
          $display("[%0t] %s is %b after reset", $realtime, NAMES[i], controls[12 - i]);
        end
      end
    end
    $display("FIGURE reset_unknown_controls %0d", unknown);
    if (unknown == 0) $display("PASS: no control output unknown after reset");
    else begin
      $display("FAIL: %0d control outputs unknown after reset", unknown);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
