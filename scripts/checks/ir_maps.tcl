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

foreach name {LAYOUT_LEFS CHECK_LIBS CHECK_DEF PLATFORM_DIR IR_CASE IR_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
foreach file [concat $::env(LAYOUT_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF)] {
  if {![file exists $file]} { cannot_run "no $file" }
}
set case $::env(IR_CASE)
set out $::env(IR_DIR)
file mkdir $out
set limit [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]
set supply [expr {[info exists ::env(IR_SUPPLY_V)] ? $::env(IR_SUPPLY_V) : 0.7}]

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

# ACTIVITY BY CASE
if {$case eq "func"} {
  # Worst-workload window of the netlist's own run; the drop is scaled to 1.25 times its power below
  foreach name {CHECK_VCD CHECK_RUN_LOG VCD_SCOPE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
    if {$name ne "VCD_SCOPE" && ![file exists $::env($name)]} { cannot_run "no $::env($name)" }
  }
  set log [open $::env(CHECK_RUN_LOG)]
  foreach line [split [read $log] "\n"] {
    if {[regexp {^FIGURE worst_(start|end)_ns (\S+)} $line -> edge value]} {
      set window($edge) [expr {round($value * [steps_per_ns $::env(CHECK_VCD)])}]
    }
  }
  close $log
  if {![info exists window(start)] || ![info exists window(end)]} { cannot_run "the run prints no worst window" }
  read_sdc constraints/func.sdc
  set scale 1.25
} elseif {$case eq "shift"} {
  # A held test enable stops the clock at every gate in the timer, so the roots are switched by their selects
  read_sdc constraints/shift.sdc
  unset_case_analysis [get_ports scan_en]
  foreach pin [get_pins -hierarchical *u_select/Y] { set_case_analysis 1 $pin }
  set scale 1.0
} else {
  cannot_run "IR_CASE is $case, not func or shift"
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} { cannot_run "no $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

if {$case eq "func"} {
  read_vcd -nets -scope $::env(VCD_SCOPE) -begin_time $window(start) -end_time $window(end) $::env(CHECK_VCD)
} else {
  # Half the flops toggle in each 200 MHz shift cycle, and only the chain inputs move at the ports
  set register_outputs {}
  foreach cell [get_cells [all_registers]] {
    if {[string match fakeram_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] { lappend register_outputs $pin }
  }
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock scan_clk0
  set_power_activity -pins $register_outputs -activity 0.5 -clock scan_clk0
}
report_power > $out/power.rpt

# MACROS AT THE SPECIFICATION'S FIGURES
# The kit's SRAM views carry no usable power, so each macro takes its full-rate figure, in shift too
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 2.0e-3 }
    fakeram_32x46   { set_pdnsim_inst_power -inst [$inst getName] -power 0.4e-3 }
  }
}

# BUMPS
# A 50 um grid centred on the die, VDD and VSS alternating as a checkerboard; each source covers a 16 um pad
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set pitch 50.0
set pad 16.0
set columns [expr {int(floor(($width / 2 - $pad / 2) / $pitch))}]
set rows [expr {int(floor(($height / 2 - $pad / 2) / $pitch))}]
foreach net {VDD VSS} parity {0 1} volts [list $supply 0.0] {
  set file [open $out/$net.bumps w]
  set count 0
  for {set i -$columns} {$i <= $columns} {incr i} {
    for {set j -$rows} {$j <= $rows} {incr j} {
      if {($i + $j) % 2 != $parity} continue
      puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {$width / 2 + $i * $pitch}] [expr {$height / 2 + $j * $pitch}] $pad $volts]
      incr count
    }
  }
  close $file
  puts "$net: $count bumps"
  if {$count == 0} { cannot_run "no $net bump on the die" }
}

# DROP PER RAIL
# The grid is linear, so the drop at 1.25 times the power is 1.25 times the drop at the workload's own
set worst_pct 0.0
set verdicts {}
foreach net {VDD VSS} {
  set csv $out/$net.voltage.csv
  file delete $csv
  analyze_power_grid -net $net -vsrc $out/$net.bumps -voltage_file $csv
  if {![file exists $csv]} { cannot_run "no voltage map of $net" }
  set file [open $csv]
  gets $file header
  set map [open $out/$net.drop_map.csv w]
  puts $map "x_um,y_um,drop_mv"
  set worst 0.0
  set points 0
  set bins {}
  while {[gets $file line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] < 3} continue
    lassign [lrange $fields end-2 end] x y voltage
    if {![string is double -strict $voltage]} continue
    set drop [expr {$scale * ($net eq "VDD" ? $supply - $voltage : $voltage)}]
    incr points
    if {$drop > $worst} { set worst $drop }
    set key [list [expr {int($x / 5.0)}] [expr {int($y / 5.0)}]]
    if {![dict exists $bins $key] || [dict get $bins $key] < $drop} { dict set bins $key $drop }
  }
  close $file
  if {$points == 0} { cannot_run "empty voltage map of $net" }
  foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $bins]]] {
    lassign $key bx by
    puts $map [format "%.1f,%.1f,%.3f" [expr {$bx * 5.0 + 2.5}] [expr {$by * 5.0 + 2.5}] [expr {1000.0 * [dict get $bins $key]}]]
  }
  close $map
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "%s: worst drop %.2f mV, %.2f%% of %.2f V, over %d pins" $net [expr {1000.0 * $worst}] $pct $supply $points]
  puts [format "FIGURE ir_%s_%s_pct %.2f" $case [string tolower $net] $pct]
  if {$pct > $worst_pct} { set worst_pct $pct }
  lappend verdicts [expr {$pct <= $limit}]
}

if {[lsearch $verdicts 0] < 0} {
  puts [format "PASS: %s IR drop %.2f%% at most, within %.1f%% per rail" $case $worst_pct $limit]
  exit 0
}
puts [format "FAIL: %s IR drop %.2f%% on a rail, above %.1f%%" $case $worst_pct $limit]
exit 1
