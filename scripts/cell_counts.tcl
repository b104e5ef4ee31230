#!/usr/bin/env tclsh
# Usage: cell_counts.tcl NETLIST [TOP]
# Prints the leaf cells of each unit instance below the top (submodules folded in), the flops among them, and the total.

lassign $argv netlist top
if {$netlist eq ""} {
  puts stderr "usage: cell_counts.tcl NETLIST \[TOP\]"
  exit 2
}
if {$top eq ""} { set top wallaby_tlb }

set file [open $netlist]
set text [read $file]
close $file

# MODULES
set module ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*module\s+([\\\w$]+)} $line -> name]} {
    set module $name
    set cells($module) {}
    continue
  }
  if {[regexp {^\s*endmodule} $line]} {
    set module ""
    continue
  }
  if {$module eq ""} continue
  if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(} $line -> master instance]} {
    if {$master in {module input output inout wire assign reg}} continue
    lappend cells($module) $master $instance
  }
}
if {![info exists cells($top)]} {
  puts stderr "cell_counts: no module $top in $netlist"
  exit 1
}

# COUNTS
proc count {module} {
  global cells
  set total 0
  set flops 0
  set macros 0
  foreach {master instance} $cells($module) {
    if {[info exists cells($master)]} {
      lassign [count $master] sub_total sub_flops sub_macros
      incr total $sub_total
      incr flops $sub_flops
      incr macros $sub_macros
    } else {
      incr total
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr flops }
      if {[string match fakeram* $master]} { incr macros }
    }
  }
  list $total $flops $macros
}

set own_total 0
set own_flops 0
puts [format "%-28s %-18s %8s %8s %7s" instance module cells flops macros]
foreach {master instance} $cells($top) {
  if {[info exists cells($master)]} {
    lassign [count $master] total flops macros
    puts [format "%-28s %-18s %8d %8d %7d" [string trimleft $instance \\] $master $total $flops $macros]
  } else {
    incr own_total
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr own_flops }
  }
}
puts [format "%-28s %-18s %8d %8d %7s" (top) $top $own_total $own_flops -]
lassign [count $top] total flops macros
puts [format "%-28s %-18s %8d %8d %7d" total "" $total $flops $macros]
