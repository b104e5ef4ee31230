source [file join [file dirname [info script]] common.tcl]
require_env {VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_CORNER}

# DESIGN
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design wallaby_tlb
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# Read as sign-off reads them, with clocks propagated, and without derates, as the own skew check measures
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# ARRIVALS
# Rising edge from the clock pin, in ps, as one row per group and kind
set misses 0
proc arrivals {pins kind} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin $kind]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr ::misses
      puts "MISS no $kind at [get_full_name $pin]"
      continue
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $values]
}

proc row {clock group kind values} {
  set count [llength $values]
  if {$count == 0} { cannot_run "no $group on $clock" }
  set sum 0.0
  foreach value $values { set sum [expr {$sum + [lindex $value 0]}] }
  puts [format "ARRIVAL %s %s %s %s %d %.1f %.1f %.1f %s %s" $::env(VIEWS_CORNER) $clock $group $kind $count \
    [lindex $values 0 0] [expr {$sum / $count}] [lindex $values end 0] [lindex $values 0 1] [lindex $values end 1]]
}

# Macros are the SRAMs, whose clock pins take their load from typical-only views
foreach clock {clk_core clk_fabric} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach kind {late early} property {arrival_max_rise arrival_min_rise} {
    set both {}
    foreach group {registers macros} {
      set pins [set $group]
      if {[llength $pins] == 0} continue
      set values [arrivals $pins $property]
      row $clock $group $kind $values
      set both [lsort -real -index 0 [concat $both $values]]
    }
    if {[llength $macros]} { row $clock all $kind $both }
  }
}

if {$misses} {
  puts "FAIL: $misses clock pins without an arrival at $::env(VIEWS_CORNER)"
  exit 1
}
puts "PASS: clock arrivals at $::env(VIEWS_CORNER)"
