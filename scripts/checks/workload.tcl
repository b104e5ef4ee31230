proc cannot_run {message} {
  puts "FAIL: cannot run: $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
  }
}

proc require_files {files} {
  foreach file $files {
    if {![file exists $file]} { cannot_run "no $file" }
  }
}

# DUMP TIMES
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

# Last time step of the dump, from a tail long enough to hold one
proc dump_end_steps {file} {
  set size [file size $file]
  set length 65536
  while 1 {
    set handle [open $file]
    seek $handle [expr {max(0, $size - $length)}]
    set stamps [regexp -all -inline -line {^#(\d+)\s*$} [read $handle]]
    close $handle
    if {[llength $stamps] > 0} { return [lindex $stamps end] }
    if {$length >= $size} { cannot_run "no time step in $file" }
    set length [expr {$length * 4}]
  }
}

# WORKLOAD RUN
# FIGURE lines of the run's log as a dict; a run that did not pass gives no windows worth measuring
proc run_figures {file} {
  set figures {}
  set passed 0
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^FIGURE (\w+) (\S+)} $line -> name value]} {
      if {![string is double -strict $value]} { cannot_run "unreadable figure in $file: $line" }
      dict set figures $name $value
    }
    if {$line eq "BENCH PASS"} { set passed 1 }
  }
  close $handle
  if {!$passed} { cannot_run "the workload run in $file did not pass, so its windows are not the workload's" }
  return $figures
}

# Start and end of a named window in time steps of the dump; every figure must be there and inside the dump
proc window_steps {figures window vcd} {
  foreach edge {start end} {
    if {![dict exists $figures ${window}_${edge}_ns]} { cannot_run "the run prints no ${window}_${edge}_ns" }
  }
  set steps [steps_per_ns $vcd]
  set begin [expr {round([dict get $figures ${window}_start_ns] * $steps)}]
  set end [expr {round([dict get $figures ${window}_end_ns] * $steps)}]
  set last [dump_end_steps $vcd]
  if {$begin < 0 || $end <= $begin || $end > $last} {
    cannot_run [format "the %s window, %.1f to %.1f ns, is not inside the dump (0 to %.1f ns)" $window \
      [expr {$begin / $steps}] [expr {$end / $steps}] [expr {$last / $steps}]]
  }
  return [list $begin $end]
}

# SRAM MACROS
# The kit's SRAM views carry no usable power, so the implementation plan gives each macro a fixed full-rate figure
proc macro_watts {} {
  return {fakeram_256x128 2.0e-3 fakeram_32x46 0.4e-3}
}

# Instances of each macro on the block, as {instance watts} pairs; a block without them is not this design
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists [macro_watts] $master]} { lappend found [$inst getName] [dict get [macro_watts] $master] }
  }
  if {[llength $found] == 0} { cannot_run "no SRAM macro on the block" }
  return $found
}

# POWER REPORTS
# Standard-cell power by kind from a report_power table, in mW; the macros' own rows are left out
proc cell_power {file} {
  set handle [open $file]
  set report [read $handle]
  close $handle
  set rows {}
  foreach line [split $report "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
      foreach value [list $internal $switching $leakage $total] {
        if {![string is double -strict $value]} { cannot_run "unreadable row in $file: $line" }
      }
      dict set rows $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad} {
    if {![dict exists $rows $group]} { cannot_run "no $group row in $file" }
  }
  set power {internal 0.0 switching 0.0 leakage 0.0 cells 0.0}
  foreach group {Sequential Combinational Clock Pad} {
    foreach kind {internal switching leakage cells} value [dict get $rows $group] {
      dict set power $kind [expr {[dict get $power $kind] + 1000.0 * $value}]
    }
  }
  dict set power clock [expr {1000.0 * [lindex [dict get $rows Clock] 3]}]
  return $power
}

# Share of the netlist's pins that the dump reached
proc annotated_share {file} {
  set handle [open $file]
  set report [read $handle]
  close $handle
  if {![regexp -line {^vcd\s+(\d+)\s*$} $report -> annotated] || ![regexp -line {^unannotated\s+(\d+)\s*$} $report -> missing]} {
    cannot_run "no annotation counts in $file"
  }
  if {$annotated + $missing == 0} { cannot_run "no pins in $file" }
  return [expr {100.0 * $annotated / ($annotated + $missing)}]
}
