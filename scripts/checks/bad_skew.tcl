# TEN BUFFERS ON ONE CLOCK PIN
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
set pin [get_pins $::env(BAD_PIN)]
set location [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set i 0} {$i < 10} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name skew_bad -net_name skew_bad \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
write_def $::env(BAD_DEF)
