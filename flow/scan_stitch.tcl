# SHIFT PHASES AND CHAINS
# Runs on the globally placed design. Each placement tile splits its flops evenly over the four shift phases,
# taking them in clock-gate groups so that a group stays whole where it can. Flops then move to their phase's
# root in their own clock domain, through a copy of each clock gate on the way, and are stitched into four
# chains per phase.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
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
# A root is the output net of a phase-root clock mux, keyed by domain and phase. The core has a root for each
# phase, and the fabric root takes the phase of the shift clock on its shift input.
set ::scan_roots {}
set fabric_mux NULL
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *u_mux [string map {/ .} $name]]} continue
  if {[regexp {g_root\\?\[(\d)\\?\]} $name -> phase]} {
    dict set ::scan_roots "core $phase" [[$inst findITerm Y] getNet]
  } elseif {[string match *u_fabric_root* $name]} {
    set fabric_mux $inst
  }
}
set ::scan_shift_clocks {}
for {set phase 0} {$phase < 4} {incr phase} {
  if {![dict exists $::scan_roots "core $phase"]} continue
  set mux [driver_of [dict get $::scan_roots "core $phase"]]
  dict set ::scan_shift_clocks [[[$mux findITerm B1] getNet] getName] $phase
}
if {[dict size $::scan_shift_clocks] != 4 || $fabric_mux eq "NULL"} {
  utl::error FLW 921 "expected four core roots on four shift clocks and a fabric root, found [dict size $::scan_shift_clocks] and $fabric_mux"
}
set fabric_shift [[[$fabric_mux findITerm B1] getNet] getName]
if {![dict exists $::scan_shift_clocks $fabric_shift]} {
  utl::error FLW 921 "the fabric root shifts on $fabric_shift, which no core root uses"
}
set fabric_phase [dict get $::scan_shift_clocks $fabric_shift]
dict set ::scan_roots "fabric $fabric_phase" [[$fabric_mux findITerm Y] getNet]
set ::scan_fabric_mux $fabric_mux
set ::scan_root_phase {}
dict for {key net} $::scan_roots { dict set ::scan_root_phase [$net getName] $key }

# Follows a clock net up through clock gates to its root: {DOMAIN PHASE}
proc root_of {net} {
  while {1} {
    if {[dict exists $::scan_root_phase [$net getName]]} { return [dict get $::scan_root_phase [$net getName]] }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match ICGx* [[$driver getMaster] getName]]} {
      utl::error FLW 922 "clock net [$net getName] reaches no root through clock gates"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

# Fabric roots for the other phases are copies of the fabric root's mux, select included, placed beside it with
# the phase's shift clock on the shift input. A copy is made when the first fabric flop of its phase needs it.
# The select gates are found by name, because timing repair in placement may buffer the mux's select inputs.
proc fabric_root {phase} {
  if {[dict exists $::scan_roots "fabric $phase"]} { return [dict get $::scan_roots "fabric $phase"] }
  set mux $::scan_fabric_mux
  set block [ord::get_db_block]
  set select [$block findInst u_fabric_root.u_select]
  set select_n [$block findInst u_fabric_root.u_select_n]
  if {$select eq "NULL" || $select_n eq "NULL"} {
    utl::error FLW 928 "the fabric root's select gates u_fabric_root.u_select and u_select_n are missing"
  }
  lassign [$mux getLocation] x y
  set step [expr {$phase * [[$mux getMaster] getWidth]}]
  set prefix "u_fabric_root_phase$phase"

  set select_copy [new_cell [[$select getMaster] getName] "$prefix.u_select" [list [expr {$x + $step}] $y]]
  foreach pin {A B} { [$select_copy findITerm $pin] connect [[$select findITerm $pin] getNet] }
  set shift_select [new_net "$prefix.shift_select"]
  [$select_copy findITerm Y] connect $shift_select

  set select_n_copy [new_cell [[$select_n getMaster] getName] "$prefix.u_select_n" [list [expr {$x + $step}] $y]]
  [$select_n_copy findITerm A] connect $shift_select
  set func_select [new_net "$prefix.func_select"]
  [$select_n_copy findITerm Y] connect $func_select

  set mux_copy [new_cell [[$mux getMaster] getName] "$prefix.u_mux" [list [expr {$x + $step}] $y]]
  [$mux_copy findITerm A1] connect [[$mux findITerm A1] getNet]
  [$mux_copy findITerm A2] connect $func_select
  [$mux_copy findITerm B1] connect [[[driver_of [dict get $::scan_roots "core $phase"]] findITerm B1] getNet]
  [$mux_copy findITerm B2] connect $shift_select
  set root [new_net "$prefix.clk_out"]
  [$mux_copy findITerm Y] connect $root

  dict set ::scan_roots "fabric $phase" $root
  dict set ::scan_root_phase [$root getName] [list fabric $phase]
  return $root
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

# A synchronizer's second stage, named after its first
proc sync_partner {inst} {
  set name [string map {first_stage q {stages\[0\]} {stages\[1\]} {stages[0]} {stages[1]}} [$inst getName]]
  if {$name eq [$inst getName]} { return NULL }
  return [[ord::get_db_block] findInst $name]
}

set ::sync_stages {}
set sync_pairs {}
dict for {inst value} $::scan_flops {
  if {![regexp $sync_first_stage [$inst getName]]} continue
  set partner [sync_partner $inst]
  if {$partner eq "NULL" || ![dict exists $::scan_flops $partner]} {
    utl::error FLW 928 "no second stage found for the synchronizer stage [$inst getName]"
  }
  lappend ::sync_stages $inst $partner
  dict set sync_pairs $inst $partner
}
utl::info FLW 930 "Synchronizers: [dict size $sync_pairs] first stages, each kept beside its second stage"

proc sync_stage {inst} {
  return [expr {[lsearch -exact $::sync_stages $inst] >= 0}]
}


# PHASES BY TILE
# Bumps stand on a 50 um grid centred on the die, and a bump feeds the square around it. Tiles divide that
# square exactly (FLOW_SCAN_TILE rounded down to such a size), so every bump area holds whole tiles and sees the
# four phases in equal shares. The flops of a tile fill each phase up to a quarter of the tile, in order of
# clock gate and then position, whatever their clock domain.
set bump_pitch [expr {round(50.0 * $dbu)}]
set per_pitch [expr {max(1, int(ceil(50.0 / $::env(FLOW_SCAN_TILE) - 1e-6)))}]
set die [$block getDieArea]
set tile_x0 [expr {([$die xMin] + [$die xMax] - $bump_pitch) / 2}]
set tile_y0 [expr {([$die yMin] + [$die yMax] - $bump_pitch) / 2}]
utl::info FLW 927 [format "Scan tiles: %.2f um, %d to a bump pitch, edges from (%.2f, %.2f) um" \
  [expr {50.0 / $per_pitch}] $per_pitch [expr {$tile_x0 / double($dbu)}] [expr {$tile_y0 / double($dbu)}]]

set tiles {}
dict for {inst info} $::scan_flops {
  set column [expr {(([dict get $info x] - $tile_x0) * $per_pitch) / $bump_pitch}]
  set row [expr {(([dict get $info y] - $tile_y0) * $per_pitch) / $bump_pitch}]
  dict lappend tiles [list $column $row] $inst
}
set phase_of {}
set turn 0
dict for {key members} $tiles {
  set keyed {}
  foreach inst $members {
    lappend keyed [list [[dict get $::scan_flops $inst clock] getName] [dict get $::scan_flops $inst y] [dict get $::scan_flops $inst x] $inst]
  }
  set total [llength $members]
  set quota {}
  for {set phase 0} {$phase < 4} {incr phase} {
    lappend quota [expr {($total * (($phase + $turn) % 4 + 1)) / 4 - ($total * (($phase + $turn) % 4)) / 4}]
  }
  incr turn
  set phase 0
  foreach item [lsort -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {
    while {$phase < 3 && [lindex $quota $phase] <= 0} { incr phase }
    dict set phase_of [lindex $item 3] $phase
    lset quota $phase [expr {[lindex $quota $phase] - 1}]
  }
}

# A synchronizer's first stage takes the phase of its second, so that it can shift straight into it
dict for {first second} $sync_pairs {
  dict set phase_of $first [dict get $phase_of $second]
}

# CLOCK GATE COPIES
# net_for returns the clock net of the given phase that stands for a gated net: a gate whose root has another
# phase is copied onto the root of that phase in the same domain (its own clock copied in turn), with the same
# enables.
set ::scan_copies {}
proc net_for {net phase} {
  if {[dict exists $::scan_root_phase [$net getName]]} {
    lassign [dict get $::scan_root_phase [$net getName]] domain
    if {$domain eq "fabric"} { return [fabric_root $phase] }
    return [dict get $::scan_roots "core $phase"]
  }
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
set fabric_roots [llength [lsearch -all [dict keys $::scan_roots] "fabric *"]]
utl::info FLW 924 "Phases: $moved flops moved to another root, [dict size $::scan_copies] clock gate copies, $fabric_roots fabric roots"

# CHAINS
# Phase k's flops are cut by height into four bands of equal count, band b giving chain 4k+b. A chain runs east
# through the upper half of its band and back west through the lower half, so both ends lie at the west edge
# by its pins. Within a column, flops under one gate follow each other.
set chain_file [open $::env(RESULTS_DIR)/wallaby_tlb.chains w]
puts $chain_file "# chain phase clock scan_in scan_out length lockups, then the cells from scan_in to scan_out"
puts $chain_file "# every stage shifts through QN, so the data inverts at each flop"

# Within a column the flops of the domain that the chain is in come first, which keeps lockup latches few
proc order_half {members east} {
  set keyed {}
  foreach inst $members {
    set x [dict get $::scan_flops $inst x]
    set slot [expr {$x / $::scan_column}]
    lappend keyed [list [expr {$east ? $slot : -$slot}] [[dict get $::scan_flops $inst clock] getName] [dict get $::scan_flops $inst y] $inst]
  }
  set columns {}
  foreach item [lsort -integer -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] {
    dict lappend columns [lindex $item 0] [lindex $item 3]
  }
  set order {}
  dict for {slot column} $columns {
    set same {}
    set other {}
    foreach inst $column {
      if {[dict get $::scan_flops $inst domain] eq $::scan_domain} { lappend same $inst } else { lappend other $inst }
    }
    lappend order {*}$same {*}$other
    set ::scan_domain [dict get $::scan_flops [lindex $order end] domain]
  }
  return $order
}

set lengths {}
set lockups 0
set ends_moved 0
set syncs_paired 0
for {set phase 0} {$phase < 4} {incr phase} {
  set members {}
  dict for {inst value} $phase_of {
    if {$value == $phase} { lappend members [list [dict get $::scan_flops $inst y] $inst] }
  }
  set members [lmap item [lsort -integer -index 0 $members] { lindex $item 1 }]
  set count [llength $members]

  # A synchronizer's two stages fall into one band: the first stage goes just ahead of its second
  set seconds {}
  dict for {first second} $sync_pairs { dict set seconds $second $first }
  set units {}
  foreach inst $members {
    if {[dict exists $sync_pairs $inst]} continue
    if {[dict exists $seconds $inst]} {
      lappend units [list [dict get $seconds $inst] $inst]
    } else {
      lappend units [list $inst]
    }
  }
  set bands {{} {} {} {}}
  set band 0
  set taken 0
  foreach unit $units {
    while {$band < 3 && $taken >= $count * ($band + 1) / 4} { incr band }
    lset bands $band [concat [lindex $bands $band] $unit]
    incr taken [llength $unit]
  }

  for {set band 0} {$band < 4} {incr band} {
    set chain [expr {4 * $phase + $band}]
    set part [lindex $bands $band]
    set half [expr {[llength $part] / 2}]
    set ::scan_domain core
    set order [concat [order_half [lrange $part $half end] 1] [order_half [lrange $part 0 [expr {$half - 1}]] 0]]

    # A synchronizer's first stage shifts straight into its second stage, so that it drives no other flop or latch
    foreach inst $order {
      if {![regexp $sync_first_stage [$inst getName]]} continue
      set partner [sync_partner $inst]
      if {$partner eq "NULL" || [lsearch -exact $order $partner] < 0} {
        utl::warn FLW 929 "[$inst getName] and its second stage are not in one chain"
        continue
      }
      set index [lsearch -exact $order $inst]
      set order [lreplace $order $index $index]
      set order [linsert $order [lsearch -exact $order $partner] $inst]
      incr syncs_paired
    }

    # Both ends on clk_core flops, and the last not a synchronizer's first stage. The scan ports are timed
    # against clk_core in func mode, so a fabric flop at either end would make a crossing under the core period.
    # Where an end misses this, the nearest core flop that fits is moved there.
    # Neither end is a synchronizer stage, which keeps each pair together.
    set first -1
    for {set index 0} {$index < [llength $order]} {incr index} {
      set inst [lindex $order $index]
      if {[dict get $::scan_flops $inst domain] eq "core" && ![sync_stage $inst]} {
        set first $index
        break
      }
    }
    set last -1
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
      set inst [lindex $order $index]
      if {[dict get $::scan_flops $inst domain] eq "core" && ![sync_stage $inst]} {
        set last $index
        break
      }
    }
    if {$first < 0 || $last <= $first} {
      utl::error FLW 928 "chain $chain has too few clk_core flops to start and end on"
    }
    if {$last != [llength $order] - 1} {
      set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
      incr ends_moved
    }
    if {$first != 0} {
      set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
      incr ends_moved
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
utl::info FLW 925 "Chains: 16, lengths $shortest to $longest, $lockups lockup latches, $ends_moved chain ends moved, $syncs_paired synchronizers paired"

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
