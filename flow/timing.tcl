# TIMING BY MODE
# One session for each mode, at the slow corner, on the placed database with estimated wires and ideal clocks.
# Environment: LAYOUT_DB, TIMING_MODE, TIMING_DIR, LAYOUT_LEFS, SLOW_LIBS, PLATFORM_DIR
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)

set mode $::env(TIMING_MODE)
read_sdc constraints/$mode.sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(TIMING_DIR)/$mode
file mkdir $out
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/hold_paths.rpt
check_setup -verbose > $out/check_setup.rpt

# Five worst endpoints over all groups
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  lappend worst [list [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set list [open $out/worst_paths.txt w]
foreach item [lrange [lsort -real -index 0 $worst] 0 4] {
  puts $list [format "%8.1f  %s -> %s" {*}$item]
}
close $list

set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
close $summary
puts [read [open $out/summary.txt]]
