proc cannot_run {message} {
  puts "FAIL: cannot run: $message"
  exit 1
}

# Time steps of the dump per nanosecond, from its own timescale
proc steps_per_ns {file} {
  set handle [open $file]
  set text ""
  while {[gets $handle line] >= 0 && ![string match *enddefinitions* $line]} { append text "$line " }
  close $handle
  if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)} $text -> count unit]} { cannot_run "no timescale in $file" }
  set seconds [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
  return [expr {1e-9 / ($count * $seconds)}]
}

foreach name {LAYOUT_LEFS CHECK_LIBS CHECK_DEF PLATFORM_DIR CHECK_VCD CHECK_RUN_LOG VCD_SCOPE POWER_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
foreach file [concat $::env(LAYOUT_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(CHECK_VCD) $::env(CHECK_RUN_LOG)] {
  if {![file exists $file]} { cannot_run "no $file" }
}
set limit [expr {[info exists ::env(IDLE_LIMIT_PCT)] ? $::env(IDLE_LIMIT_PCT) : 15.0}]
set out $::env(POWER_DIR)
file mkdir $out

# WINDOWS OF THE WORKLOAD RUN
set figures {}
set passed 0
set log [open $::env(CHECK_RUN_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^FIGURE (\w+) (\S+)} $line -> name value]} { dict set figures $name $value }
  if {$line eq "BENCH PASS"} { set passed 1 }
}
close $log
foreach name {worst_start_ns worst_end_ns idle_start_ns idle_end_ns} {
  if {![dict exists $figures $name]} { cannot_run "the run prints no $name" }
}

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} { cannot_run "no $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Standard-cell power: every group but the macros, which the specification gives as fixed figures
proc cell_power {report} {
  set total ""
  set groups 0
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group power]} {
      set total [expr {($total eq "" ? 0.0 : $total) + $power}]
      incr groups
    }
  }
  if {$groups != 4} { cannot_run "report_power gave $groups of the four cell groups" }
  return $total
}

# DYNAMIC AND IDLE WINDOWS
set steps [steps_per_ns $::env(CHECK_VCD)]
set power {}
foreach window {worst idle} {
  set begin [expr {round([dict get $figures ${window}_start_ns] * $steps)}]
  set end [expr {round([dict get $figures ${window}_end_ns] * $steps)}]
  read_vcd -nets -scope $::env(VCD_SCOPE) -begin_time $begin -end_time $end $::env(CHECK_VCD)
  report_activity_annotation > $out/$window.annotation.rpt
  report_power -digits 4 > $out/$window.power.rpt
  set file [open $out/$window.power.rpt]
  set report [read $file]
  close $file
  dict set power $window [cell_power $report]
  puts [format "%s window %.1f to %.1f ns: cells %.3f mW" $window [expr {$begin / $steps}] [expr {$end / $steps}] \
    [expr {1000.0 * [dict get $power $window]}]]
}

# Activity that reached few pins would make any ratio meaningless
set file [open $out/worst.annotation.rpt]
set annotation [read $file]
close $file
puts [string trim $annotation]

set worst [dict get $power worst]
set idle [dict get $power idle]
if {$worst <= 0.0} { cannot_run "no power in the worst window" }
set ratio [expr {100.0 * $idle / $worst}]
puts [format "FIGURE idle_power_pct %.2f" $ratio]
puts [format "FIGURE worst_cell_power_mw %.3f" [expr {1000.0 * $worst}]]
if {!$passed} {
  puts [format "FAIL: the workload run did not pass, so its windows are not the workload's (idle %.2f%% of full load)" $ratio]
  exit 1
}
if {$ratio <= $limit} {
  puts [format "PASS: idle cell power %.2f%% of full load, at most %.0f%%" $ratio $limit]
  exit 0
}
puts [format "FAIL: idle cell power %.2f%% of full load, above %.0f%%" $ratio $limit]
exit 1
