# ECO ROUND ON THE ROUTED DESIGN
# Repairs the last setup, hold and slew misses on extracted parasitics, places only new and resized cells,
# routes the nets that they touch again and refills the rows.
# Environment: LAYOUT_LEFS, SLOW_LIBS, FAST_LIBS, LAYOUT_DB, ECO_DB, ECO_SDC, SPEF_DIR, PLATFORM_DIR, FILL_CELLS,
# DONT_USE_CELLS, RESULTS_DIR
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(LAYOUT_DB)
read_sdc $::env(ECO_SDC)
source [file join [file dirname [info script]] backend_rc.tcl]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# Sign-off's own extraction where it is at hand, else the kit's rules
set block [ord::get_db_block]
foreach {corner name} {slow SS fast FF} {
  set spef [file join $::env(SPEF_DIR) $name.spef]
  if {[file exists $spef]} {
    read_spef -corner $corner $spef
    set from_signoff 1
  }
}
if {![info exists from_signoff]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# EDITS
# Unchanged cells are locked through the legalization, so that only new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Wires of every net on a new, resized or moved cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { incr added }
}
utl::info FLW 941 "ECO: $added cells added, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(RESULTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_DB)
