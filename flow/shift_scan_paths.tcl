# SCAN PATHS IN SHIFT
# The open timer that sign-off runs, on the final DEF and its SPEF, with one shift constraint file.
# Environment: LAYOUT_LEFS, TIMING_LIBS, SCAN_DEF, SCAN_SPEF, SHIFT_SDC, SCAN_DIR, SCAN_CORNER
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_def $::env(SCAN_DEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# A SPEF may name its own hierarchy divider, which the reader must be told
set header [open $::env(SCAN_SPEF)]
set divider /
while {[gets $header line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
sta::set_path_divider $divider
read_spef $::env(SCAN_SPEF)
sta::set_path_divider /

set out $::env(SCAN_DIR)/$::env(SCAN_CORNER)
file mkdir $out
report_disabled_edges > $out/disabled_edges.rpt
check_setup -verbose > $out/check_setup.rpt
report_checks -path_delay max -to [get_pins -hierarchical */SI] -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/si_setup.rpt
report_checks -path_delay min -to [get_pins -hierarchical */SI] -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/si_hold.rpt

# ENDPOINTS
# A pin counts as timed when both its setup and its hold slack are finite
proc pin_slacks {pins} {
  set timed 0
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    if {abs($late) > 1e6 || abs($early) > 1e6} continue
    incr timed
    set setup [expr {min($setup, $late)}]
    set hold [expr {min($hold, $early)}]
  }
  list $timed [llength $pins] $setup $hold
}

set summary [open $out/summary.txt w]
puts $summary "shift corner $::env(SCAN_CORNER) constraints $::env(SHIFT_SDC)"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
set gates {}
foreach line [split [read [open $out/disabled_edges.rpt]] \n] {
  if {[regexp {^(\S+) CLK GCLK } $line -> gate]} { dict set gates $gate 1 }
}
puts $summary "clock_gates_passing_no_edge [dict size $gates]"
foreach {name pins} [list scan_flop_si [get_pins -hierarchical */SI] lockup_d [get_pins scan_lockup*/D] scan_out [get_ports scan_out*]] {
  lassign [pin_slacks $pins] timed total setup hold
  if {$total == 0} { puts "FAIL: no $name pins"; exit 1 }
  puts $summary [format "%s_timed %d of %d" $name $timed $total]
  if {$timed} { puts $summary [format "%s_worst_setup_hold_ps %.1f %.1f" $name $setup $hold] }
}
close $summary
puts [read [open $out/summary.txt]]
