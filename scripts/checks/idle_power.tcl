source [file join [file dirname [info script]] workload.tcl]

require_env {LAYOUT_LEFS CHECK_LIBS CHECK_DEF PLATFORM_DIR CHECK_VCD CHECK_RUN_LOG VCD_SCOPE POWER_DIR}
require_files [concat $::env(LAYOUT_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_VCD) $::env(CHECK_RUN_LOG)]
set limit [expr {[info exists ::env(IDLE_LIMIT_PCT)] ? $::env(IDLE_LIMIT_PCT) : 15.0}]
set out $::env(POWER_DIR)
file mkdir $out

# WINDOWS OF THE WORKLOAD RUN
set windows {balanced random worst idle}
set figures [run_figures $::env(CHECK_RUN_LOG)]
set bounds {}
foreach window $windows { dict set bounds $window [window_steps $figures $window $::env(CHECK_VCD)] }

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  require_files $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set macro_mw 0.0
foreach {inst watts} [macro_instances] { set macro_mw [expr {$macro_mw + 1000.0 * $watts}] }

# POWER OF EACH WINDOW
set steps [steps_per_ns $::env(CHECK_VCD)]
set power {}
foreach window $windows {
  lassign [dict get $bounds $window] begin end
  read_vcd -nets -scope $::env(VCD_SCOPE) -begin_time $begin -end_time $end $::env(CHECK_VCD)
  report_activity_annotation > $out/$window.annotation.rpt
  report_power -digits 4 > $out/$window.power.rpt
  set share [annotated_share $out/$window.annotation.rpt]
  if {$share < 95.0} { cannot_run [format "the dump reaches %.1f%% of the pins in the %s window" $share $window] }
  set row [cell_power $out/$window.power.rpt]
  dict set row start [expr {$begin / $steps}]
  dict set row end [expr {$end / $steps}]
  dict set row total [expr {[dict get $row cells] + $macro_mw}]
  dict set power $window $row
}

puts ""
puts "Power by window (mW, standard cells from the netlist's workload run, macros at the implementation plan's figures)"
puts [format "%-9s %9s %9s %8s %8s %8s %9s %9s %8s %8s" window start_ns end_ns total cells clock internal switching leakage macros]
foreach window $windows {
  set row [dict get $power $window]
  puts [format "%-9s %9.1f %9.1f %8.3f %8.3f %8.3f %9.3f %9.3f %8.3f %8.3f" $window [dict get $row start] [dict get $row end] \
    [dict get $row total] [dict get $row cells] [dict get $row clock] [dict get $row internal] [dict get $row switching] \
    [dict get $row leakage] $macro_mw]
}
puts ""
foreach window $windows { puts [format "FIGURE power_%s_mw %.3f" $window [dict get $power $window total]] }

# VERDICTS
set worst [dict get $power worst cells]
set idle [dict get $power idle cells]
if {$worst <= 0.0} { cannot_run "no standard-cell power in the worst window" }
set ratio [expr {100.0 * $idle / $worst}]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
puts [format "FIGURE worst_cell_power_mw %.3f" $worst]

set status 0
set highest worst
foreach window $windows {
  if {[dict get $power $window total] > [dict get $power $highest total]} { set highest $window }
}
if {$highest eq "worst"} {
  set next [lindex [lsort -real -decreasing [lmap window $windows {
    if {$window eq "worst"} continue
    dict get $power $window total
  }]] 0]
  puts [format "PASS: the worst window draws the most power, %.3f mW, against %.3f mW at most elsewhere" \
    [dict get $power worst total] $next]
} else {
  puts [format "FAIL: the %s window draws %.3f mW, more than the worst window's %.3f mW" $highest \
    [dict get $power $highest total] [dict get $power worst total]]
  set status 1
}

if {$ratio <= $limit} {
  puts [format "PASS: idle cell power %.2f%% of full load, at most %.0f%%" $ratio $limit]
} else {
  puts [format "FAIL: idle cell power %.2f%% of full load, above %.0f%%" $ratio $limit]
  set status 1
}
exit $status
