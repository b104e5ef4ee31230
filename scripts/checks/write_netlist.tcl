foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
