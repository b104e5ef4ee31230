# SHIFT PHASES AND CHAINS
# Runs on the globally placed design. Each placement tile splits its flops evenly over the four shift phases,
# taking them in clock-gate groups so that a group stays whole where it can. Flops then move to their phase's
# root, through a copy of each clock gate on the way, and are stitched into four chains per phase.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($::env(FLOW_SCAN_TILE) * $dbu)}]
set ::scan_column [expr {round($::env(FLOW_SCAN_COLUMN) * $dbu)}]
set sync_first_stage $::env(FLOW_SYNC_FIRST_STAGE)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc new_cell {master_name name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK ROOTS
# A root is the output net of a phase-root clock mux; core roots are found by phase, the fabric root apart
set ::scan_roots {}
set ::scan_fabric_root ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_mux [string map {/ .} $name]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[regexp {g_root\\?\[(\d)\\?\]} $name -> phase]} {
    dict set ::scan_roots $phase $net
  } elseif {[string match *u_fabric_root* $name]} {
    set ::scan_fabric_root $net
  }
}
if {[dict size $::scan_roots] != 4 || $::scan_fabric_root eq ""} {
  utl::error FLW 921 "expected four core roots and a fabric root, found [dict size $::scan_roots] and '$::scan_fabric_root'"
}
set ::scan_root_phase {}
dict for {phase net} $::scan_roots { dict set ::scan_root_phase [$net getName] $phase }

# Follows a clock net up through clock gates to its root: {core PHASE} or {fabric 0}
proc root_of {net} {
  while {1} {
    if {[dict exists $::scan_root_phase [$net getName]]} { return [list core [dict get $::scan_root_phase [$net getName]]] }
    if {$net eq $::scan_fabric_root} { return {fabric 0} }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match ICGx* [[$driver getMaster] getName]]} {
      utl::error FLW 922 "clock net [$net getName] reaches no root through clock gates"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# FLOPS
set ::scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  lassign [root_of $clock] domain phase
  lassign [centre $inst] x y
  dict set ::scan_flops $inst [dict create x $x y $y clock $clock domain $domain]
}
utl::info FLW 923 "Scan flops: [dict size $::scan_flops]"

# PHASES BY TILE
# Fabric flops can shift only on phase 0, which reaches the fabric root; the core flops of a tile fill each
# phase up to a quarter of the tile, in order of clock gate and then position.
set tiles {}
dict for {inst info} $::scan_flops {
  set key [list [expr {[dict get $info x] / $tile}] [expr {[dict get $info y] / $tile}]]
  dict lappend tiles $key $inst
}
set phase_of {}
set turn 0
dict for {key members} $tiles {
  set core {}
  set fabric 0
  foreach inst $members {
    if {[dict get $::scan_flops $inst domain] eq "fabric"} {
      dict set phase_of $inst 0
      incr fabric
    } else {
      lappend core [list [[dict get $::scan_flops $inst clock] getName] [dict get $::scan_flops $inst y] [dict get $::scan_flops $inst x] $inst]
    }
  }
  set total [llength $members]
  set quota {}
  for {set phase 0} {$phase < 4} {incr phase} {
    set share [expr {($total * (($phase + $turn) % 4 + 1)) / 4 - ($total * (($phase + $turn) % 4)) / 4}]
    lappend quota [expr {$phase == 0 ? max(0, $share - $fabric) : $share}]
  }
  incr turn
  set phase 0
  foreach item [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $core]]] {
    while {$phase < 3 && [lindex $quota $phase] <= 0} { incr phase }
    dict set phase_of [lindex $item 3] $phase
    lset quota $phase [expr {[lindex $quota $phase] - 1}]
  }
}

# CLOCK GATE COPIES
# net_for returns the clock net of the given phase that stands for a gated net: a gate whose root has another
# phase is copied onto that phase's root (its own clock copied in turn), with the same enables.
set ::scan_copies {}
proc net_for {net phase} {
  if {[dict exists $::scan_root_phase [$net getName]]} { return [dict get $::scan_roots $phase] }
  set gate [driver_of $net]
  set source [[$gate findITerm CLK] getNet]
  if {[lindex [root_of $source] 1] == $phase} { return $net }
  set key "[$gate getName],$phase"
  if {![dict exists $::scan_copies $key]} {
    set copy [new_cell [[$gate getMaster] getName] "[$gate getName]_phase$phase" [$gate getLocation]]
    [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
    [$copy findITerm CLK] connect [net_for $source $phase]
    set output [new_net "[$net getName]_phase$phase"]
    [$copy findITerm GCLK] connect $output
    dict set ::scan_copies $key $output
  }
  return [dict get $::scan_copies $key]
}

set moved 0
dict for {inst phase} $phase_of {
  if {[dict get $::scan_flops $inst domain] eq "fabric"} continue
  set clock [dict get $::scan_flops $inst clock]
  set target [net_for $clock $phase]
  if {$target ne $clock} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $target
    dict set ::scan_flops $inst clock $target
    incr moved
  }
}

# Copies go to the middle of what they drive, and gates left with nothing to drive go
foreach inst [$block getInsts] {
  if {![string match ICGx* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $sinks]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    continue
  }
  if {[string match *_phase? [$inst getName]]} {
    set sx 0
    set sy 0
    foreach iterm $sinks {
      lassign [centre [$iterm getInst]] x y
      incr sx $x
      incr sy $y
    }
    $inst setLocation [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
  }
}
utl::info FLW 924 "Phases: $moved flops moved to another root, [dict size $::scan_copies] clock gate copies"

# CHAINS
# Phase k's flops are cut by height into four bands of equal count, band b giving chain 4k+b. A chain runs east
# through the upper half of its band and back west through the lower half, so both ends lie at the west edge
# by its pins. Within a column, flops under one gate follow each other.
set chain_file [open $::env(RESULTS_DIR)/wallaby_tlb.chains w]
puts $chain_file "# chain phase clock scan_in scan_out length lockups, then the cells from scan_in to scan_out"
puts $chain_file "# every stage shifts through QN, so the data inverts at each flop"

proc order_half {members east} {
  set keyed {}
  foreach inst $members {
    set x [dict get $::scan_flops $inst x]
    set slot [expr {$x / $::scan_column}]
    lappend keyed [list [expr {$east ? $slot : -$slot}] [[dict get $::scan_flops $inst clock] getName] [dict get $::scan_flops $inst y] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }
}

set lengths {}
set lockups 0
for {set phase 0} {$phase < 4} {incr phase} {
  set members {}
  dict for {inst value} $phase_of {
    if {$value == $phase} { lappend members [list [dict get $::scan_flops $inst y] $inst] }
  }
  set members [lmap item [lsort -integer -index 0 $members] { lindex $item 1 }]
  set count [llength $members]
  for {set band 0} {$band < 4} {incr band} {
    set chain [expr {4 * $phase + $band}]
    set part [lrange $members [expr {$count * $band / 4}] [expr {$count * ($band + 1) / 4 - 1}]]
    set half [expr {[llength $part] / 2}]
    set order [concat [order_half [lrange $part $half end] 1] [order_half [lrange $part 0 [expr {$half - 1}]] 0]]

    # A chain must not end on a synchronizer's first stage
    if {[regexp $sync_first_stage [[lindex $order end] getName]]} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    # scan_in through a port buffer
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
      set port_net [new_net "scan_in\[$chain\]"]
      $port connect $port_net
    }
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_in_buffer$chain" [[lindex $order 0] getLocation]]
    [$buffer findITerm A] connect $port_net
    set previous [new_net "scan_in_buffered$chain"]
    [$buffer findITerm Y] connect $previous

    set previous_inst ""
    set chain_lockups 0
    set cells {}
    foreach inst $order {
      if {$previous_inst ne "" && [dict get $::scan_flops $inst domain] ne [dict get $::scan_flops $previous_inst domain]} {
        # Lockup latch, open while the launching clock is low, between the clock domains
        set latch [new_cell DLLx1_ASAP7_75t_L "scan_lockup$chain\_$chain_lockups" [$inst getLocation]]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [dict get $::scan_flops $previous_inst clock]
        set previous [new_net "scan_lockup$chain\_$chain_lockups\_q"]
        [$latch findITerm Q] connect $previous
        lappend cells "[$latch getName] lockup"
        incr chain_lockups
      }
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [new_net "[$inst getName]_scan"]
        $output connect $previous
      }
      lappend cells "[$inst getName] flop"
      set previous_inst $inst
    }

    # scan_out through a port buffer, off the tie that held it
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} { $port disconnect }
    set out_net [new_net "scan_out_port$chain"]
    $port connect $out_net
    set buffer [new_cell BUFx2_ASAP7_75t_L "scan_out_buffer$chain" [[lindex $order end] getLocation]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set clock scan_clk$phase
    puts $chain_file "chain $chain $phase $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order] $chain_lockups"
    foreach cell $cells { puts $chain_file "  $cell" }
    lappend lengths [llength $order]
    incr lockups $chain_lockups
  }
}
close $chain_file

# Drivers of the old scan_out ties that drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 925 "Chains: 16, lengths $shortest to $longest, $lockups lockup latches"

# SCAN ENABLE TREE
# Buffers that placement put on scan_en are taken out, and the enable pins are driven again from the port:
# a buffer for each tile of pins, and one above for each block of four by four tiles
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$enable_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
if {[llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}
set enable_tile [expr {round($::env(FLOW_SCAN_ENABLE_TILE) * $dbu)}]
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match ICGx* $master]} continue
  set iterm [$inst findITerm SE]
  lassign [centre $inst] x y
  dict lappend leaves [list [expr {$x / $enable_tile}] [expr {$y / $enable_tile}]] $iterm
}

proc drive_group {master name iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $iterms]
  set buffer [new_cell $master $name [list [expr {$sx / $count}] [expr {$sy / $count}]]]
  set net [new_net "${name}_net"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

set branches {}
set index 0
dict for {key iterms} $leaves {
  lassign $key tx ty
  set input [drive_group BUFx4_ASAP7_75t_L "scan_enable_leaf$index" $iterms]
  dict lappend branches [list [expr {$tx / 4}] [expr {$ty / 4}]] $input
  incr index
}
set index 0
dict for {key inputs} $branches {
  set input [drive_group BUFx12f_ASAP7_75t_L "scan_enable_branch$index" $inputs]
  $input connect $enable_net
  incr index
}
# Buffers of the old tree that drive nothing now
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

utl::info FLW 926 "scan_en tree: [dict size $leaves] leaf and [dict size $branches] branch buffers"

global_connect
