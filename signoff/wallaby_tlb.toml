include = "signoff/wallaby_tlb.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/fakeram_32x46.sv"]
