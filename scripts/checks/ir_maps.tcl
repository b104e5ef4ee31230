source [file join [file dirname [info script]] workload.tcl]

require_env {LAYOUT_LEFS CHECK_LIBS CHECK_DEF PLATFORM_DIR IR_CASE IR_DIR IR_SOURCES}
require_files [concat $::env(LAYOUT_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF) $::env(IR_SOURCES) $::env(PLATFORM_DIR)/setRC.tcl]
set case $::env(IR_CASE)
set out $::env(IR_DIR)
file mkdir $out
set limit [expr {[info exists ::env(IR_LIMIT_PCT)] ? $::env(IR_LIMIT_PCT) : 3.0}]
set supply [expr {[info exists ::env(IR_SUPPLY_V)] ? $::env(IR_SUPPLY_V) : 0.7}]
set window [expr {[info exists ::env(IR_WINDOW)] ? $::env(IR_WINDOW) : "worst"}]
set macros [expr {[info exists ::env(IR_MACROS)] ? $::env(IR_MACROS) : "plan"}]
if {$macros ni {plan added}} { cannot_run "IR_MACROS is $macros, not plan or added" }

# FEED POINTS
# The sign-off configuration's power sources, all on the top supply layer
set points {VDD {} VSS {}}
set handle [open $::env(IR_SOURCES)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  if {![regexp {^(VDD|VSS) (\S+) (\S+) (\S+)$} $line -> net layer x y] || ![string is double -strict $x] \
      || ![string is double -strict $y]} {
    cannot_run "unreadable feed point in $::env(IR_SOURCES): $line"
  }
  dict lappend points $net [list $layer $x $y]
}
close $handle
set feed_layers [lsort -unique [lmap point [concat {*}[dict values $points]] { lindex $point 0 }]]
if {[llength $feed_layers] != 1} { cannot_run "feed points on layers $feed_layers, not on one" }
set feed_layer [lindex $feed_layers 0]

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)

# ACTIVITY BY CASE
# The functional drop is judged at 1.25 times the power of the worst window, the shift drop at its own power
if {$case eq "func"} {
  require_env {CHECK_VCD CHECK_RUN_LOG VCD_SCOPE}
  require_files [list $::env(CHECK_VCD) $::env(CHECK_RUN_LOG)]
  if {$window eq "whole"} {
    run_figures $::env(CHECK_RUN_LOG)
    set bounds [list 0 [dump_end_steps $::env(CHECK_VCD)]]
  } else {
    set bounds [window_steps [run_figures $::env(CHECK_RUN_LOG)] $window $::env(CHECK_VCD)]
  }
  read_sdc constraints/func.sdc
  set judged 1.25
} elseif {$case eq "shift"} {
  read_sdc constraints/shift.sdc
  if {[llength [get_pins -hierarchical *u_select/Y]] == 0} { cannot_run "no root select on the netlist" }
  set judged 1.0
} else {
  cannot_run "IR_CASE is $case, not func or shift"
}
if {[info exists ::env(IR_SCALE)] && $::env(IR_SCALE) ne ""} {
  if {![string is double -strict $::env(IR_SCALE)] || $::env(IR_SCALE) <= 0} { cannot_run "IR_SCALE is $::env(IR_SCALE)" }
  set judged $::env(IR_SCALE)
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  require_files $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

if {$case eq "func"} {
  lassign $bounds begin end
  read_vcd -nets -scope $::env(VCD_SCOPE) -begin_time $begin -end_time $end $::env(CHECK_VCD)
  report_activity_annotation > $out/annotation.rpt
  set share [annotated_share $out/annotation.rpt]
  if {$share < 95.0} { cannot_run [format "the dump reaches %.1f%% of the pins" $share] }
  set steps [steps_per_ns $::env(CHECK_VCD)]
  puts [format "activity of the %s window, %.1f to %.1f ns, on %.1f%% of the pins" $window [expr {$begin / $steps}] \
    [expr {$end / $steps}] $share]
} else {
  # Half the flops toggle in each 200 MHz shift cycle, and only the chain inputs move at the ports
  set register_outputs {}
  foreach cell [get_cells [all_registers]] {
    if {[string match fakeram_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] { lappend register_outputs $pin }
  }
  if {[llength $register_outputs] == 0} { cannot_run "no register output on the netlist" }
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -clock scan_clk0
  set_power_activity -pins $register_outputs -activity 0.5 -clock scan_clk0
}
report_power -digits 4 > $out/power.rpt
set cells_mw [dict get [cell_power $out/power.rpt] cells]

# MACROS
# At the plan's figures in place of the Liberty's, in shift too; with IR_MACROS=added the plan's figures come on top
# of the Liberty's, as the sign-off configuration counts them
set liberty {}
if {$macros eq "added"} {
  report_power -instances [get_cells -hierarchical -filter "ref_name =~ fakeram_*"] -digits 6 > $out/macros.rpt
  set handle [open $out/macros.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name] \
        && [string is double -strict $total]} {
      dict set liberty [string map {\\ {}} $name] $total
    }
  }
  close $handle
}
set macro_mw 0.0
foreach {inst watts} [macro_instances] {
  if {$macros eq "added"} {
    set name [string map {\\ {}} $inst]
    if {![dict exists $liberty $name]} { cannot_run "no Liberty power of $name in $out/macros.rpt" }
    set watts [expr {$watts + [dict get $liberty $name]}]
  }
  set_pdnsim_inst_power -inst $inst -power $watts
  set macro_mw [expr {$macro_mw + 1000.0 * $watts}]
}
set total_mw [expr {$cells_mw + $macro_mw}]
puts [format "power: cells %.3f mW, macros %.3f mW (%s), total %.3f mW" $cells_mw $macro_mw $macros $total_mw]
puts [format "FIGURE ir_%s_power_mw %.3f" $case $total_mw]

# RESISTANCES OF THE KIT
# The technology LEF gives none. The platform's RC file gives ohms per micron of a minimum-width wire and ohms per
# cut, so a layer's sheet resistance is that value times the LEF's minimum width. M8, M9 and Pad, and V9, which the
# file leaves out, take the values of M7 and V8. These replace whatever set_layer_rc put into the database.
set tech [ord::get_db_tech]
set microns [expr {double([$tech getDbUnitsPerMicron])}]
set ohms_per_unit [sta::resistance_ui_sta 1.0]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rules [read $handle]
close $handle
set sheet {}
foreach {- kind name value} [regexp -all -inline -line {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $rules] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { cannot_run "setRC.tcl names $name, which the technology LEF lacks" }
  set value [expr {$value * $ohms_per_unit}]
  if {$kind eq "layer"} { set value [expr {$value * [$layer getWidth] / $microns}] }
  dict set sheet $name $value
}
foreach {name like} {M8 M7 M9 M7 Pad M7 V9 V8} {
  if {![dict exists $sheet $name]} {
    if {![dict exists $sheet $like]} { cannot_run "setRC.tcl gives no resistance for $like" }
    dict set sheet $name [dict get $sheet $like]
  }
}
# Every layer from the cells' M1 up to the feed points' layer needs one
set needed 0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {$name eq "M1"} { set needed 1 }
  if {[dict exists $sheet $name]} {
    $layer setResistance [dict get $sheet $name]
  } elseif {$needed && [$layer getType] in {ROUTING CUT}} {
    cannot_run "no resistance for $name"
  }
  if {$name eq $feed_layer} { set needed 0 }
}
puts "resistances (ohm a square, ohm a cut): [join [lmap {name value} $sheet { format "%s %.3f" $name $value }] {, }]"

# SOURCES
# Each feed point is fed over the width of the strap that it stands on
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} volts [list $supply 0.0] {
  if {[llength [dict get $points $net]] == 0} { cannot_run "no feed point of $net" }
  set file [open $out/$net.sources w]
  foreach point [dict get $points $net] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    if {![info exists straps($net,$layer)]} {
      set straps($net,$layer) {}
      foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
          lappend straps($net,$layer) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
    set width 0
    foreach box $straps($net,$layer) {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set width [expr {min($x1 - $x0, $y1 - $y0)}] }
    }
    if {$width == 0} { cannot_run "feed point $layer $x $y is on no $net wire" }
    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {double($width) / $dbu}] $volts]
  }
  close $file
  puts "$net: [llength [dict get $points $net]] feed points"
}

# DROP PER RAIL
# The grid is linear, so the drop at 1.25 times the power is 1.25 times the drop at 1.0 times
set scales [lsort -real -unique [list 1.0 1.25 $judged]]
set bin 2.0
set verdicts {}
set worst_judged 0.0
set maps {}
foreach net {VDD VSS} {
  set csv $out/$net.voltage.csv
  file delete $csv
  if {[catch {analyze_power_grid -net $net -vsrc $out/$net.sources -voltage_file $csv} message]} {
    cannot_run "the grid analysis of $net stopped: $message"
  }
  if {![file exists $csv]} { cannot_run "no voltage map of $net" }
  set file [open $csv]
  set header [split [gets $file] ","]
  foreach column {Instance X\ location Y\ location Voltage} {
    if {[lsearch -exact $header $column] < 0} { cannot_run "no column $column in $csv" }
  }
  set ci [lsearch -exact $header Instance]
  set cx [lsearch -exact $header "X location"]
  set cy [lsearch -exact $header "Y location"]
  set cv [lsearch -exact $header Voltage]
  set worst 0.0
  set where ""
  set points 0
  while {[gets $file line] >= 0} {
    set fields [split $line ","]
    lassign [list [lindex $fields $ci] [lindex $fields $cx] [lindex $fields $cy] [lindex $fields $cv]] inst x y voltage
    if {[llength $fields] != [llength $header] || ![string is double -strict $x] || ![string is double -strict $y] \
        || ![string is double -strict $voltage]} {
      cannot_run "unreadable line in $csv: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    incr points
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at %.1f, %.1f um" $inst $x $y]
    }
    set key [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]]
    if {![dict exists $maps $key $net] || [dict get $maps $key $net] < $drop} { dict set maps $key $net $drop }
  }
  close $file
  if {$points == 0} { cannot_run "empty voltage map of $net" }
  set line "$net:"
  foreach scale $scales {
    append line [format " %.2f mV, %.2f%% at %.2fx;" [expr {1000.0 * $scale * $worst}] [expr {100.0 * $scale * $worst / $supply}] $scale]
    puts [format "FIGURE ir_%s_%s_%.2fx_pct %.2f" $case [string tolower $net] $scale [expr {100.0 * $scale * $worst / $supply}]]
  }
  puts "$line worst at $where, over $points pins"
  set pct [expr {100.0 * $judged * $worst / $supply}]
  puts [format "FIGURE ir_%s_%s_pct %.2f" $case [string tolower $net] $pct]
  if {$pct > $worst_judged} { set worst_judged $pct }
  lappend verdicts [expr {$pct <= $limit}]
}

# Worst drop of each rail over every bin of the map, at 1.0 times and at the judged scale
set map [open $out/drop_map.csv w]
puts $map [format "x_um,y_um,vdd_mv_1.00x,vss_mv_1.00x,vdd_mv_%.2fx,vss_mv_%.2fx" $judged $judged]
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $maps]]] {
  lassign $key bx by
  set row [format "%.1f,%.1f" [expr {($bx + 0.5) * $bin}] [expr {($by + 0.5) * $bin}]]
  foreach scale [list 1.0 $judged] {
    foreach net {VDD VSS} {
      append row [expr {[dict exists $maps $key $net] ? [format ",%.3f" [expr {1000.0 * $scale * [dict get $maps $key $net]}]] : ","}]
    }
  }
  puts $map $row
}
close $map

if {[lsearch $verdicts 0] < 0} {
  puts [format "PASS: %s IR drop %.2f%% at most at %.2fx, within %.1f%% per rail" $case $worst_judged $judged $limit]
  exit 0
}
puts [format "FAIL: %s IR drop %.2f%% on a rail at %.2fx, above %.1f%%" $case $worst_judged $judged $limit]
exit 1
