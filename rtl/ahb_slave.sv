// AHB-Lite slave on clk_fabric and the fabric side of the request/acknowledge crossing.
module ahb_slave (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    ahb_hsel,
  input  logic [11:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hreadyout,
  output logic                    ahb_hresp,
  output logic                    reg_req,
  output logic [11:0]             reg_addr,
  output logic                    reg_write,
  output logic [31:0]             reg_wdata,
  input  logic                    reg_ack,        // core flop, synchronized here
  input  logic [31:0]             reg_rdata,
  input  logic                    reg_error,
  input  logic                    core_open       // core flop, synchronized here
);
endmodule
