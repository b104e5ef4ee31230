source [file join [file dirname [info script]] common.tcl]
require_env {VIEWS_DB VIEWS_LIBS VIEWS_SDC VIEWS_SPEF VIEWS_MODEL VIEWS_LIBRARY}
foreach file [concat $::env(VIEWS_LIBS) $::env(VIEWS_DB) $::env(VIEWS_SDC) $::env(VIEWS_SPEF)] {
  if {![file exists $file]} { cannot_run "no $file" }
}

# One corner a session: with several loaded, a fast model takes the slow corner's clock to output
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name wallaby_tlb $::env(VIEWS_MODEL)
puts "PASS: $::env(VIEWS_LIBRARY) written"
