source [file join [file dirname [info script]] common.tcl]
require_env {VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC}

# NETLIST
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design wallaby_tlb
set cells 0
foreach inst [get_cells *] {
  incr cells
  if {[$inst liberty_cell] eq "NULL"} { miss "[get_full_name $inst] ([get_property $inst ref_name]) has no cell in the kit's Liberty" }
}
if {$cells == 0} { cannot_run "the netlist holds no cell" }

# PARASITICS
# A driver whose net has no load carries no wire and needs none
read_spef $::env(VIEWS_SPEF)
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set unloaded 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    miss "unannotated $name is neither a pin nor a port"
    continue
  }
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads]} {
    miss "the net of $name has [llength $loads] loads and no parasitics"
  } else {
    incr unloaded
  }
}

# CONSTRAINTS
# Read as sign-off reads them: after the tree, with clocks propagated
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]

puts "$cells cells linked, $unloaded drivers without a load and without parasitics"
puts [format "FIGURE worst_setup_ps %.1f" [sta::time_sta_ui $setup]]
puts [format "FIGURE worst_hold_ps %.1f" [sta::time_sta_ui $hold]]
puts "FIGURE netlist_misses $misses"
if {$misses} {
  puts "FAIL: $misses misses in the netlist, its parasitics or [file tail $::env(VIEWS_SDC)]"
  exit 1
}
puts "PASS: netlist linked, parasitics annotated, [file tail $::env(VIEWS_SDC)] read"
