# MACRO CLOCK PINS
# Each macro is hung on the register tree of its own gated clock: a copy of the leaf buffer whose registers lie
# nearest drives it from the same net, so that the macro is clocked with the registers that feed and read it and
# the leaf keeps its own load. The scan phases may have moved the registers beside a macro onto a phase copy of
# its gate, so the copies' trees are searched too. In functional mode every phase root carries clk_core and the
# copies share the gate's enable, and a macro 145 um from its leaf was 100 ps late at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match SDFH* [$master getName]]} {
        incr flops
      } elseif {[string match BUF* [$master getName]]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$flops} { lappend leaves $net }
  }
  return $leaves
}

proc distance_to {net x y} {
  set best 1e30
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set best [expr {min($best, $d)}]
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

set index 0
foreach {name net_name} $::backend_macro_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  set trees [list [$block findNet $net_name]]
  for {set phase 0} {$phase < 4} {incr phase} {
    set copy [$block findNet "${net_name}_phase$phase"]
    if {$copy ne "NULL"} { lappend trees $copy }
  }
  foreach net [concat {*}[lmap tree $trees { leaf_nets $tree }]] {
    set d [distance_to $net $x $y]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error FLW 933 "no register leaf under $net_name for $name"
  }
  set leaf [driver_of $best]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$index"]
  set macro_box [$inst getBBox]
  set side [expr {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax]) ? [$macro_box xMin] - round(2.0 * $dbu) : [$macro_box xMax] + round(1.0 * $dbu)}]
  $buffer setLocation $side $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  utl::info FLW 934 "$name clocked beside [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its nearest register"
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# DELAY PADDING
# Where the registers under a root, or directly under a gate, arrive on average more than 15 ps before the mean
# of all registers at the slow corner, buffers ahead of its clock pin make up the difference.
set pad_step 15.0
proc rise_latency {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  set head "(clk_core ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc registers_below {net through_gates} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set root [string match *u_root.u_mux [string map {/ .} [$inst getName]]]
      if {[string match BUF* $master] || ($through_gates && ([string match ICG* $master] || $root))} {
        lappend queue [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      } elseif {[string match SDFH* $master]} {
        lappend found "[string map {\\ {}} [$inst getName]]/CLK"
      }
    }
  }
  return $found
}

proc mean_latency {pins} {
  set times {}
  foreach pin $pins {
    set time [rise_latency $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc root_above {inst} {
  while {![string match *u_root.u_mux [string map {/ .} [$inst getName]]]} {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match BUF* $master]} { return NULL }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set inst [driver_of [[$inst findITerm $input] getNet]]
    if {$inst eq "NULL"} { return NULL }
  }
  return $inst
}

# Roots against the mean of all registers, gates against the mean under their own root
set all [mean_latency [registers_below [[$block findBTerm clk_core] getNet] 1]]
set root_mean {}
set pads 0
proc pad {inst input count} {
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "[string map {\\ {}} [$inst getName]]/$input"] \
      -buffer_name clkpad -net_name clkpad_net
  }
}
foreach inst [$block getInsts] {
  if {![string match *u_root.u_mux [string map {/ .} [$inst getName]]]} continue
  set mean [mean_latency [registers_below [[$inst findITerm Y] getNet] 1]]
  dict set root_mean $inst $mean
  if {$mean ne "" && $all - $mean > $pad_step} {
    set count [expr {int(($all - $mean) / $pad_step)}]
    pad $inst A1 $count
    incr pads $count
    utl::info FLW 935 [format "root %s early by %.1f ps" [$inst getName] [expr {$all - $mean}]]
  }
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set root [root_above $inst]
  if {$root eq "NULL" || ![dict exists $root_mean $root]} continue
  set mean [mean_latency [registers_below [[$inst findITerm GCLK] getNet] 0]]
  set reference [dict get $root_mean $root]
  if {$mean ne "" && $reference ne "" && $reference - $mean > $pad_step} {
    set count [expr {int(($reference - $mean) / $pad_step)}]
    pad $inst CLK $count
    incr pads $count
    utl::info FLW 935 [format "gate %s early by %.1f ps" [$inst getName] [expr {$reference - $mean}]]
  }
}
utl::info FLW 936 [format "Delay padding: mean register latency %.1f ps, %d pad buffers" $all $pads]
if {$pads} {
  detailed_placement
  estimate_parasitics -placement
}

# CONSTRAINTS AGAIN
# Port delays count from the mean register arrival, which exists only now that the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# scan_en and test_mode change only while the tester holds every clock low. Func and capture hold them constant,
# and shift bounds scan_en by one shift period. Timed against the shift phases behind the tree, they would send
# repair after thousands of scan enable pins that no mode checks that way.
set_false_path -from [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/4_cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/4_cts_hold_before_repair.rpt

# REPAIR
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

repair_timing_helper
detailed_placement
check_placement -verbose

set added {}
set added_area 0.0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  set master [$inst getMaster]
  regsub -all {\d+} [lindex [split [$inst getName] /] end] N kind
  dict incr added "$kind [$master getName]"
  set added_area [expr {$added_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open $::env(REPORTS_DIR)/4_cts_added_cells.txt w]
puts $report [format "added_area_um2 %.2f" $added_area]
dict for {key count} $added { puts $report "$key $count" }
close $report
