include = "signoff/wallaby_tlb.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.sv"]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/wallaby_tlb.final.def"
gds = "build/flow/wallaby_tlb.gds"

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
