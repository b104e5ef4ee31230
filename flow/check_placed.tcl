# PLACEMENT CHECKS
# Environment: LAYOUT_LEFS, SLOW_LIBS, LAYOUT_DB, CHECK_SDC, CHECK_DIR
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out $::env(CHECK_DIR)
file mkdir $out
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

# CONSTRAINTS
# A pattern that matches nothing is only a warning in the reader, so the warnings are counted from the log
read_sdc $::env(CHECK_SDC)

# An endpoint that check_setup lists is still bounded if a path delay exception times it
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set report [open $out/unconstrained.rpt]
set unbounded 0
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> pin]} continue
  set bounded 0
  set objects [get_pins -quiet $pin]
  if {$objects eq ""} { set objects [get_ports -quiet $pin] }
  if {$objects ne ""} {
    foreach path [find_timing_paths -to $objects -path_delay max] {
      if {[sta::time_sta_ui [$path slack]] < 1e20} { set bounded 1 }
    }
  }
  if {!$bounded} {
    miss "unconstrained endpoint $pin"
    incr unbounded
  }
}
close $report
puts "unconstrained endpoints: $unbounded"

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "macro [$macro getName] is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    miss "macro [$macro getName] leaves the core"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < [$macro getName]} continue
    set next [$other getBBox]
    if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      miss "macros [$macro getName] and [$other getName] overlap"
    }
  }
}
puts "macros: [llength $macros]"

# Standard cells against rows, sites, each other and the macros' blockages
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
  miss "check_placement: $message"
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    miss "supply $net: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

puts "placement check: $misses misses"
exit [expr {$misses > 0}]
