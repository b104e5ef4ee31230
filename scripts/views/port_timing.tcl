source [file join [file dirname [info script]] common.tcl]
require_env {VIEWS_SIDE VIEWS_MODE VIEWS_SDC VIEWS_TABLE}
set miss_limit 20
set side $::env(VIEWS_SIDE)

# DESIGN
# The block's own netlist with its parasitics, or the model as one instance in the wrapper
if {$side eq "flat"} {
  foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
  read_verilog $::env(VIEWS_NETLIST)
  link_design wallaby_tlb
  set unresolved 0
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} { incr unresolved }
  }
  if {$unresolved} { miss "$unresolved instances have no cell in the kit's Liberty" }
} elseif {$side eq "model"} {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design wallaby_tlb_wrapper
  set block [get_cells u_block]
  if {[$block liberty_cell] eq "NULL"} { cannot_run "the model's cell wallaby_tlb is not linked" }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [get_pins -quiet u_block/$name]
    if {$pin eq "" || [$pin net] eq "NULL" || [get_full_name [$pin net]] ne $name} { miss "the model has no pin $name" }
  }
} else {
  cannot_run "VIEWS_SIDE is $side, not flat or model"
}

# Port delays count from the clock's edge at the port on both sides, since the model holds no register that
# at_mean_arrival could take as its reference pin
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

if {$side eq "flat"} {
  read_spef $::env(VIEWS_SPEF)
}

# ARCS OF THE MODEL
if {$side eq "model"} {
  set arcs [open $::env(VIEWS_ARCS) w]
  puts $arcs "from\tto\trole"
  set count 0
  foreach set [[$block liberty_cell] timing_arc_sets] {
    set ends [lmap end [list [$set from] [$set to]] { expr {$end eq "NULL" ? "-" : [get_name $end]} }]
    puts $arcs [join [list {*}$ends [$set role]] "\t"]
    incr count
  }
  close $arcs
  puts "model arcs: $count"
  if {$count == 0} { miss "the model has no arc" }
}

# WORST SLACK OF EACH PORT
# The worst path of each port is described on the model's side only, where a search from one port is quick
proc ps {seconds} { format %.2f [sta::time_sta_ui $seconds] }

# Time of the clock edge that launches a path, from its tag: index, scene, transition, clock and clock edge
proc launch_edge {path} {
  if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> name mark]} {
    cannot_run "no launching clock in the tag [$path tag]"
  }
  set waveform [[sta::find_clock $name] waveform]
  return [lindex $waveform [expr {$mark eq "^" ? 0 : 1}]]
}

proc worst_end {port direction delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} continue
    if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
}
set table [open $::env(VIEWS_TABLE) w]
puts $table [join {port direction delay slack_ps check clock margin_ps arrival_ps launch_ps bound} "\t"]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  set direction [get_property $port direction]

  # A port that reaches no register or port reads a slack from its own delay alone, and one held by case
  # analysis reads none
  if {$side eq "flat"} {
    if {$direction eq "input"} {
      set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
    } else {
      set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
    }
    if {[llength $reached] == 0} continue
  }
  foreach delay {max min} {
    set slack [get_property $port slack_$delay]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$side eq "flat"} {
      puts $table [join [list $name $direction $delay [format %.2f $slack] - - - - - -] "\t"]
      continue
    }
    set worst [worst_end $port $direction $delay]
    if {$worst eq ""} continue
    set clock [$worst target_clk]
    puts $table [join [list $name $direction $delay [format %.2f $slack] [$worst check_role] \
      [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] [ps [$worst margin]] [ps [$worst data_arrival_time]] \
      [ps [launch_edge [$worst path]]] [expr {[$worst is_path_delay] ? "path_delay" : "-"}]] "\t"]
  }
}
close $table

if {$misses} {
  puts "FAIL: $misses misses in the $side view"
  exit 1
}
puts "PASS: port timing of the $side view written"
