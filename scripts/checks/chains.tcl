proc cannot_run {message} {
  puts "FAIL: cannot run: $message"
  exit 1
}

foreach name {LAYOUT_LEFS CHECK_DEF CHECK_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { cannot_run "$name is not set" }
}
foreach file [concat $::env(LAYOUT_LEFS) $::env(CHECK_DEF) $::env(CHECK_CHAINS)] {
  if {![file exists $file]} { cannot_run "no $file" }
}

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set misses 0

proc miss {text} {
  global misses
  incr misses
  if {$misses <= 40} { puts "MISS $text" }
}

# CHAIN DESCRIPTION
set chains {}
set file [open $::env(CHECK_CHAINS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+) (\S+) (\d+) (\d+)} $line -> chain phase clock input output length lockups]} {
    dict set chains $chain [dict create phase $phase clock $clock input $input output $output length $length \
      lockups $lockups cells {}]
  } elseif {[regexp {^\s+(\S+) (flop|lockup)$} $line -> name kind]} {
    if {![info exists chain]} { cannot_run "a cell before the first chain line" }
    dict with chains $chain { lappend cells [list [string map {\\ {}} $name] $kind] }
  }
}
close $file
if {[dict size $chains] == 0} { cannot_run "no chain in $::env(CHECK_CHAINS)" }

# NETLIST TRACING
# Buffers and inverters that the tree, repair or the port buffering put on a path are stepped over, and
# ::inversions counts the inverters on the last path traced
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  foreach port [$net getBTerms] { return $port }
  return NULL
}

proc through_buffers {iterm} {
  set ::inversions 0
  set driver [driver_of $iterm]
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr ::inversions
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set driver [driver_of [[$driver getInst] findITerm A]]
  }
  return $driver
}

proc through_buffers_net {net} {
  set ::inversions 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set master [[[$other getInst] getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        set driver [through_buffers [[$other getInst] findITerm A]]
        if {[string match INV* $master]} { incr ::inversions }
        return $driver
      }
      return $other
    }
  }
  return NULL
}

# Clock of a register pin: the functional and the shift port that reach it through the phase-root mux
set ::root_cache {}
proc clock_of {iterm} {
  set driver [through_buffers $iterm]
  set seen 0
  while {$driver ne "NULL" && [$driver getTypeName] eq "dbITerm" && [incr seen] < 200} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $::root_cache [$inst getName]]} { return [dict get $::root_cache [$inst getName]] }
    if {[string match ICG* $master]} {
      set driver [through_buffers [$inst findITerm CLK]]
    } elseif {[string match AO22* $master]} {
      set func [through_buffers [$inst findITerm A1]]
      set shift [through_buffers [$inst findITerm B1]]
      set result [list [port_name $func] [port_name $shift]]
      dict set ::root_cache [$inst getName] $result
      return $result
    } else {
      return [list "?[$inst getName]" "?"]
    }
  }
  return {? ?}
}

proc port_name {object} {
  if {$object ne "NULL" && [$object getTypeName] eq "dbBTerm"} { return [$object getName] }
  return "?"
}

proc output_pin {inst kind} {
  return [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
}

# CHAINS
set lengths {}
set per_phase {}
set in_chain {}
set lockups_total 0
set needed_total 0
dict for {chain info} $chains {
  dict with info {}
  set expected_phase [expr {$chain / 4}]
  if {$phase != $expected_phase} { miss "chain $chain is on phase $phase, not $expected_phase" }
  if {$clock ne "scan_clk$expected_phase" || $input ne "scan_in\[$chain\]" || $output ne "scan_out\[$chain\]"} {
    miss "chain $chain runs $input to $output on $clock"
  }
  dict incr per_phase $phase

  set previous NULL
  set previous_kind ""
  set previous_clock {}
  set flops 0
  set lockup_count 0
  set lockup_pending 0
  foreach cell $cells {
    lassign $cell name kind
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      miss "chain $chain: $name is not in the netlist"
      set previous NULL
      continue
    }
    set data [$inst findITerm [expr {$kind eq "flop" ? "SI" : "D"}]]
    if {$data eq "NULL"} {
      miss "chain $chain: $name ([[$inst getMaster] getName]) has no scan input"
      continue
    }
    set source [through_buffers $data]
    if {$previous eq "NULL"} {
      if {[port_name $source] ne $input} { miss "chain $chain: $name is not fed from $input" }
    } elseif {$source ne [output_pin $previous $previous_kind]} {
      miss "chain $chain: $name is not fed from [$previous getName]"
    }
    if {$::inversions % 2} { miss "chain $chain: the path into $name inverts" }

    if {$kind eq "flop"} {
      incr flops
      dict incr in_chain [$inst getName]
      set clock_pair [clock_of [$inst findITerm CLK]]
      if {[lindex $clock_pair 1] ne "scan_clk$expected_phase"} {
        miss "chain $chain: $name shifts on [lindex $clock_pair 1], not scan_clk$expected_phase"
      }
      if {$previous_clock ne {} && $clock_pair ne $previous_clock} {
        incr needed_total
        if {!$lockup_pending} { miss "chain $chain: no lockup latch between [join $previous_clock /] and [join $clock_pair /] at $name" }
      }
      set previous_clock $clock_pair
      set lockup_pending 0
    } else {
      incr lockup_count
      set lockup_pending 1
      if {![string match DLL* [[$inst getMaster] getName]]} { miss "chain $chain: lockup $name is [[$inst getMaster] getName], not a low-open latch" }
      if {$previous_clock ne {} && [clock_of [$inst findITerm CLK]] ne $previous_clock} {
        miss "chain $chain: lockup $name is not on the clock of the flop before it"
      }
    }
    set previous $inst
    set previous_kind $kind
  }
  set port [$block findBTerm $output]
  if {$port eq "NULL" || $previous eq "NULL"} {
    miss "chain $chain: no $output port or no last cell"
  } else {
    set net [$port getNet]
    set last [expr {$net eq "NULL" ? "NULL" : [through_buffers_net $net]}]
    if {$last ne [output_pin $previous $previous_kind]} { miss "chain $chain: $output is not driven by [$previous getName]" }
    if {$::inversions % 2} { miss "chain $chain: the path to $output inverts" }
  }
  if {$flops != $length || $lockup_count != $lockups} {
    miss "chain $chain: the description gives $length flops and $lockups lockups, the list $flops and $lockup_count"
  }
  incr lockups_total $lockup_count
  lappend lengths $flops
}

# COUNTS AND LENGTHS
if {[dict size $chains] != 16} { miss "[dict size $chains] chains, not 16" }
for {set phase 0} {$phase < 4} {incr phase} {
  set count [expr {[dict exists $per_phase $phase] ? [dict get $per_phase $phase] : 0}]
  if {$count != 4} { miss "$count chains on phase $phase, not 4" }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
if {$longest > 1.05 * $shortest} { miss [format "lengths %d to %d differ by %.1f%%" $shortest $longest $spread] }

# Every scan flop in one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set times [expr {[dict exists $in_chain [$inst getName]] ? [dict get $in_chain [$inst getName]] : 0}]
  if {$times != 1} { miss "scan flop [$inst getName] is in $times chains" }
}

puts "chains [dict size $chains], lengths $shortest to $longest, $scan_flops scan flops"
puts "lockup latches $lockups_total, clock or phase changes along the chains $needed_total"
puts [format "FIGURE chain_length_spread_pct %.2f" $spread]
puts "FIGURE chain_misses $misses"
if {$misses == 0} {
  puts [format "PASS: 16 chains, four per phase, lengths within %.2f%%, a lockup latch at each of %d clock changes" $spread $needed_total]
  exit 0
}
puts "FAIL: $misses chain misses"
exit 1
