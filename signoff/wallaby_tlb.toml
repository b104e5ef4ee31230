include = "signoff/wallaby_tlb.limits.toml"
design = "design.json"

# The constraint audits walk 722 ports one at a time: in run 010 the shift audit needed about two hours, and the
# default time-out stopped all three modes after 60 minutes. Release run 018 tried patience 16 (every time-out
# doubled) against the rtl check's failure in whole runs, and the check failed there exactly as at 8: that failure
# is not a time-out, so patience is back at 8.
patience = 8

# The four shift clocks are one tester clock in four phases a quarter period apart, which the shift constraints time
# together
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_path_pkg.sv", "tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_path_pkg.sv", "tb/fakeram_32x46.sv"]

# The layout's build folder; another one is named with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "build/flow/synth/synth.v"
def = "$layout/wallaby_tlb.final.def"
gds = "$layout/wallaby_tlb.gds"

# SUPPLY
# Power and static IR drop are read over the workload run's worst-workload window (all ports into both banks
# every cycle, eight walks in flight, the R channel busy, fills and promotions), whose bounds the run prints.
# C4 bumps on a 50 um checkerboard centred on the die, VDD and VSS alternating; each feeds the M9 straps of its
# own net under its 16 um pad (points written by flow/backend_bumps.tcl, `make bumps`)
[power]
from_ns = "worst_start_ns"
to_ns = "worst_end_ns"
sources.VDD = [
  ["M9", 42.600, 84.720],
  ["M9", 42.600, 90.720],
  ["M9", 42.600, 96.720],
  ["M9", 36.360, 84.720],
  ["M9", 36.360, 90.720],
  ["M9", 36.360, 96.720],
  ["M9", 30.120, 84.720],
  ["M9", 30.120, 90.720],
  ["M9", 30.120, 96.720],
  ["M9", 92.520, 34.720],
  ["M9", 92.520, 40.720],
  ["M9", 92.520, 46.720],
  ["M9", 86.280, 34.720],
  ["M9", 86.280, 40.720],
  ["M9", 86.280, 46.720],
  ["M9", 80.040, 34.720],
  ["M9", 80.040, 40.720],
  ["M9", 80.040, 46.720],
  ["M9", 92.520, 134.720],
  ["M9", 92.520, 140.720],
  ["M9", 92.520, 146.720],
  ["M9", 86.280, 134.720],
  ["M9", 86.280, 140.720],
  ["M9", 86.280, 146.720],
  ["M9", 80.040, 134.720],
  ["M9", 80.040, 140.720],
  ["M9", 80.040, 146.720],
  ["M9", 142.440, 84.720],
  ["M9", 142.440, 90.720],
  ["M9", 142.440, 96.720],
  ["M9", 136.200, 84.720],
  ["M9", 136.200, 90.720],
  ["M9", 136.200, 96.720],
  ["M9", 129.960, 84.720],
  ["M9", 129.960, 90.720],
  ["M9", 129.960, 96.720],
  ["M9", 192.360, 34.720],
  ["M9", 192.360, 40.720],
  ["M9", 192.360, 46.720],
  ["M9", 186.120, 34.720],
  ["M9", 186.120, 40.720],
  ["M9", 186.120, 46.720],
  ["M9", 179.880, 34.720],
  ["M9", 179.880, 40.720],
  ["M9", 179.880, 46.720],
  ["M9", 192.360, 134.720],
  ["M9", 192.360, 140.720],
  ["M9", 192.360, 146.720],
  ["M9", 186.120, 134.720],
  ["M9", 186.120, 140.720],
  ["M9", 186.120, 146.720],
  ["M9", 179.880, 134.720],
  ["M9", 179.880, 140.720],
  ["M9", 179.880, 146.720],
  ["M9", 242.280, 84.720],
  ["M9", 242.280, 90.720],
  ["M9", 242.280, 96.720],
  ["M9", 236.040, 84.720],
  ["M9", 236.040, 90.720],
  ["M9", 236.040, 96.720],
  ["M9", 229.800, 84.720],
  ["M9", 229.800, 90.720],
  ["M9", 229.800, 96.720],
]
sources.VSS = [
  ["M9", 39.480, 34.720],
  ["M9", 39.480, 40.720],
  ["M9", 39.480, 46.720],
  ["M9", 33.240, 34.720],
  ["M9", 33.240, 40.720],
  ["M9", 33.240, 46.720],
  ["M9", 39.480, 134.720],
  ["M9", 39.480, 140.720],
  ["M9", 39.480, 146.720],
  ["M9", 33.240, 134.720],
  ["M9", 33.240, 140.720],
  ["M9", 33.240, 146.720],
  ["M9", 89.400, 84.720],
  ["M9", 89.400, 90.720],
  ["M9", 89.400, 96.720],
  ["M9", 83.160, 84.720],
  ["M9", 83.160, 90.720],
  ["M9", 83.160, 96.720],
  ["M9", 139.320, 34.720],
  ["M9", 139.320, 40.720],
  ["M9", 139.320, 46.720],
  ["M9", 133.080, 34.720],
  ["M9", 133.080, 40.720],
  ["M9", 133.080, 46.720],
  ["M9", 139.320, 134.720],
  ["M9", 139.320, 140.720],
  ["M9", 139.320, 146.720],
  ["M9", 133.080, 134.720],
  ["M9", 133.080, 140.720],
  ["M9", 133.080, 146.720],
  ["M9", 189.240, 84.720],
  ["M9", 189.240, 90.720],
  ["M9", 189.240, 96.720],
  ["M9", 183.000, 84.720],
  ["M9", 183.000, 90.720],
  ["M9", 183.000, 96.720],
  ["M9", 239.160, 34.720],
  ["M9", 239.160, 40.720],
  ["M9", 239.160, 46.720],
  ["M9", 232.920, 34.720],
  ["M9", 232.920, 40.720],
  ["M9", 232.920, 46.720],
  ["M9", 239.160, 134.720],
  ["M9", 239.160, 140.720],
  ["M9", 239.160, 146.720],
  ["M9", 232.920, 134.720],
  ["M9", 232.920, 140.720],
  ["M9", 232.920, 146.720],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# TEST-MODE PORT BUDGETS
# The specification budgets the scan pins in shift and the functional pins in the other modes. Outside their own
# modes the chain pins stand still and the tester holds the functional pins. The constraints give these 0.5 ns
# against clk_core, or against scan_clk0 in shift, and the entries below hold them to that.
[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "l1_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "shootdown_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches where a chain passes between clk_core and clk_fabric flops"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.reg_req"]
reason = "request of the register handshake, raised and dropped by the fabric. A two-flop synchroniser at the top, on the ungated core clock, brings it to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.reg_ack"]
reason = "acknowledge of the register handshake, raised and dropped by the core. A two-flop synchroniser in the AHB slave brings it to clk_fabric"

[[crossing]]
scheme = "synchroniser"
from = ["core_open"]
reason = "level that rises once the banks are cleared after reset. A two-flop synchroniser in the AHB slave brings it to clk_fabric"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_write", "u_ahb_slave.reg_wdata"]
reason = "held by the fabric from before the request rises until the acknowledge is seen. The register file reads them only while the synchronised request is up. This holds while clk_core runs no slower than clk_fabric, because the fabric counts its quiet time and its time-out in its own cycles"

[[crossing]]
scheme = "qualified"
from = ["u_registers.reg_rdata", "u_registers.reg_error"]
reason = "set by the core as its acknowledge rises and held until it takes the next request, which the fabric raises only after it has seen the acknowledge fall. A core reset changes neither them nor the acknowledge. The AHB slave takes them only when the synchronised acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
reason = "both resets are asserted asynchronously and reach only the two-flop reset synchronisers of the domains that use them"

# PORT BITS THAT THE DESIGN DOES NOT READ
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "axi_rdata[5]", "axi_rdata[6]", "axi_rdata[7]", "axi_rdata[8]", "axi_rdata[9]", "axi_rdata[54]", "axi_rdata[55]", "axi_rdata[56]", "axi_rdata[57]", "axi_rdata[58]", "axi_rdata[59]", "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ or SEQ) from IDLE and BUSY; the PTE's G, A, D and software bits and its reserved bits 63 to 54 are ignored, as the interface specification states"
