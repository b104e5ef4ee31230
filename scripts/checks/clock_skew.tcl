proc cannot_run {message} {
  puts "FAIL: cannot run: $message"
  exit 1
}

foreach name {LAYOUT_LEFS CHECK_LIBS CHECK_DEF CHECK_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
foreach file [concat $::env(LAYOUT_LEFS) $::env(CHECK_LIBS) $::env(CHECK_DEF)] {
  if {![file exists $file]} { cannot_run "no $file" }
}
set limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set corner $::env(CHECK_CORNER)

# DESIGN AT ONE CORNER
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_def $::env(CHECK_DEF)
read_sdc constraints/func.sdc

# Parasitics of the routed database, or estimates before routing
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file exists $::env(CHECK_SPEF)]} { cannot_run "no $::env(CHECK_SPEF)" }
  read_spef $::env(CHECK_SPEF)
  set wires "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set_propagated_clock [all_clocks]

# Insertion delay is measured without the OCV derates, which would add their own spread
unset_timing_derate

# INSERTION DELAY AT EVERY REGISTER
set pins [all_registers -clock clk_core -clock_pins]
if {[llength $pins] == 0} { cannot_run "no register of clk_core" }
set arrivals {}
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { cannot_run "no clock arrival at [get_full_name $pin]" }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts "corner $corner, wires $wires, [llength $pins] registers of clk_core, gated branches included"
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest %.1f ps at %s" $latest $latest_pin]
puts [format "FIGURE clk_core_skew_%s_ps %.1f" $corner $skew]
if {$skew < $limit} {
  puts [format "PASS: clk_core skew %.1f ps at %s, under %.0f ps" $skew $corner $limit]
  exit 0
}
puts [format "FAIL: clk_core skew %.1f ps at %s, not under %.0f ps" $skew $corner $limit]
exit 1
