# TIMING BY MODE AND CORNER
# One session for each mode and corner, with propagated clocks, on a stage's database. Parasitics are estimated
# from the placement or the global routes, or read from a SPEF file.
# Environment: LAYOUT_DB, TIMING_MODE, TIMING_CORNER, TIMING_LIBS, TIMING_PARASITICS, TIMING_DIR, LAYOUT_LEFS,
# PLATFORM_DIR, and CLOCK_REPORT (1 for the clock tree's own figures)
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(TIMING_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
switch -glob $::env(TIMING_PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  *.spef         { read_spef $::env(TIMING_PARASITICS) }
}

set out $::env(TIMING_DIR)/$mode/$corner
file mkdir $out
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt

set summary [open $out/summary.txt w]
puts $summary "mode $mode corner $corner"
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [sta::total_negative_slack -min]]"
puts $summary "setup_failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"
puts $summary "hold_failing [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]"

# CLOCK TREE
# Latency is the mean of the early and late arrival of the rising edge, derates included
proc rise_arrival {pin clock} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) && $mode ne "shift"} {
  report_clock_skew -clock clk_core -digits 1 > $out/clock_skew.rpt
  report_clock_skew -hold -clock clk_core -digits 1 >> $out/clock_skew.rpt
  report_clock_latency -clock clk_core -digits 1 >> $out/clock_skew.rpt

  # Register latency, and the mean under each clock gate and each phase root (through buffers only)
  set block [ord::get_db_block]
  set macro_names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_names [string map {\\ {}} [$inst getName]] 1 }
  }
  set latency {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    if {[dict exists $macro_names [get_full_name [$pin instance]]]} continue
    set time [rise_arrival [get_full_name $pin] clk_core]
    if {$time ne ""} { dict set latency [get_full_name $pin] $time }
  }
  set values [dict values $latency]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $summary "clk_core_registers [llength $values]"
  puts $summary [format "clk_core_latency_ps %.1f to %.1f" $low $high]
  puts $summary [format "clk_core_skew_ps %.1f" [expr {$high - $low}]]

  proc registers_under {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend queue [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          lappend found "[string map {\\ {}} [$inst getName]]/CLK"
        }
      }
    }
    return $found
  }

  set table [open $out/clock_gates.txt w]
  puts $table [format "%-48s %9s %9s %9s %9s %6s" gate output_ps reg_min reg_mean reg_max regs]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output GCLK
    } elseif {[string match *u_root.u_mux [string map {/ .} [$inst getName]]]} {
      set output Y
    } else continue
    set net [[$inst findITerm $output] getNet]
    set times {}
    foreach pin [registers_under $net] {
      if {[dict exists $latency $pin]} { lappend times [dict get $latency $pin] }
    }
    set at [rise_arrival "[string map {\\ {}} [$inst getName]]/$output" clk_core]
    if {$at eq ""} continue
    if {[llength $times]} {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $table [format "%-48s %9.1f %9.1f %9.1f %9.1f %6d" [$inst getName] $at [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] [llength $times]]
    } else {
      puts $table [format "%-48s %9.1f %9s %9s %9s %6d" [$inst getName] $at - - - 0]
    }
  }
  close $table

  # Macro clock pins against the registers
  set macros [open $out/macro_clocks.txt w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    puts $macros [format "%-50s %9.1f" [$inst getName] [rise_arrival "[string map {\\ {}} [$inst getName]]/clk" clk_core]]
  }
  close $macros

  # Enables of the unit root gates
  report_checks -path_delay max -to [get_pins -hierarchical u_gate_*/ENA] -group_path_count 16 -endpoint_path_count 1 -digits 1 > $out/root_gate_enables.rpt
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -to [get_pins -hierarchical u_gate_*/ENA] -group_path_count 16 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  puts $summary [format "root_gate_enable_slack_ps %.1f" $worst]
}
close $summary
puts [read [open $out/summary.txt]]
