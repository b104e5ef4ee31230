foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
