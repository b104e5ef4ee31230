# Synthesis at the slow corner (ASAP7 SS, 0.63 V, 100 C)
# Environment: SYNTH_DIR (results), VB_DEPTH, PLATFORM_DIR, RTL_FILES

set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count 8

# LIBRARIES
# LVT comes first: it sets the units (ps, fF) and gives the flops and clock gates
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_32x46.lib
read_liberty $libs

# CELLS
# DFFHQx4 and the set/reset flop have no scan twin; scan flops and latches come in later by script. Only the
# one-wide clock gate is inferred, and hold-sized cells are left to layout.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_SL
}

# SOURCES
read_rtl -top wallaby_tlb -parameter VB_DEPTH=$::env(VB_DEPTH) {*}$::env(RTL_FILES)

set_keep_hierarchy -in_place {request_frontend tlb_bank victim_buffer walk_cache miss_queue page_walker response_queue
  shootdown_unit register_file ahb_slave memory_bist}

# REGISTERS AND CLOCK GATES
# Registers keep their names and polarity, so the netlist pairs with the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_hints $out/hints

# RESULTS
write_netlist $out/synth.v
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
