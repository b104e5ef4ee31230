# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Environment: LAYOUT_LEFS, LAYOUT_DB, CHAIN_FILE, FLOW_CONFIG; exits 1 on any miss.
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  global misses
  puts "MISS $text"
  incr misses
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# SETTINGS
set config [open $::env(FLOW_CONFIG)]
set settings {}
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} { miss "signals may reach [dict get $settings MAX_ROUTING_LAYER], not M7" }
if {[dict get $settings MIN_ROUTING_LAYER] ni {M1 M2}} { miss "lowest signal layer is [dict get $settings MIN_ROUTING_LAYER]" }
if {[dict get $settings FLOW_UTILIZATION] != 0.53} { miss "utilization target [dict get $settings FLOW_UTILIZATION]" }

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
if {abs($ratio - 1.5) > 0.01} { miss [format "core aspect %.3f, not 3:2" $ratio] }
set die [$block getDieArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "layout die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $die_ratio]
if {abs($die_ratio - 1.5) > 0.002} { miss [format "die aspect %.4f, not 3:2" $die_ratio] }
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.3f" $utilization]
if {$utilization > 0.53 + 0.01} { miss [format "utilization %.3f above 0.53" $utilization] }

# MACROS
set ways {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "macro [$inst getName] is not fixed" }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    miss "macro [$inst getName] leaves the core"
  }
  if {$master eq "fakeram_256x128"} {
    regexp {g_bank\\?\[(\d)\\?\]} [$inst getName] -> bank
    dict lappend ways $bank [list [$box xMin] [$inst getOrient] [$inst getName]]
  } elseif {[$inst getOrient] ne "R0"} {
    miss "small macro [$inst getName] is [$inst getOrient]"
  }
}
foreach bank {0 1} {
  set order [lmap item [lsort -integer -index 0 [dict get $ways $bank]] { lindex $item 1 }]
  if {$order ne {MY R0 MY R0}} { miss "bank $bank orientations $order, not MY R0 MY R0" }
}

# KEEP-OUTS: no standard cell within the row halo of a macro
if {[dict get $settings MACRO_PLACE_HALO] ne "1.0 1.0"} { miss "macro halo [dict get $settings MACRO_PLACE_HALO], not 1.0 1.0" }
set margin_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu) - 1}]
set margin_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu) - 1}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $margin_x}]
  set x1 [expr {[$box xMax] + $margin_x}]
  set y0 [expr {[$box yMin] - $margin_y}]
  set y1 [expr {[$box yMax] + $margin_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      miss "[$inst getName] inside the keep-out of [$macro getName]"
    }
  }
}

# PIN SIDES
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set die [$block getDieArea]
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } else {
    set side east
  }
  switch -glob $name {
    l1_*        { set wanted north }
    axi_*       { set wanted south }
    shootdown_* { set wanted south }
    default     { set wanted west }
  }
  if {$side ne $wanted} { miss "pin $name on the $side edge, not $wanted" }
}

# CHAINS
set file [open $::env(CHAIN_FILE)]
set lengths {}
set seen {}
set chains {}
set phases {}
set chain -1
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\d) (\S+) (\S+) (\S+) (\d+)} $line -> chain phase clock input output length]} {
    if {$phase != $chain / 4} { miss "chain $chain on phase $phase" }
    if {$clock ne "scan_clk$phase"} { miss "chain $chain shifts on $clock" }
    if {$chain in $chains} { miss "chain $chain listed twice" }
    lappend chains $chain
    dict incr phases $phase
    lappend lengths $length
  } elseif {[regexp {^\s+(\S+) flop} $line -> name]} {
    if {[dict exists $seen $name]} { miss "$name in two chains" }
    dict set seen $name $chain
  }
}
close $file
if {[llength $lengths] != 16} { miss "[llength $lengths] chains, not 16" }
foreach phase {0 1 2 3} {
  if {![dict exists $phases $phase] || [dict get $phases $phase] != 4} { miss "phase $phase does not have four chains" }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "chain lengths $shortest to $longest"
if {$longest > 1.05 * $shortest} { miss "chain lengths $shortest to $longest differ by more than 5%" }
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
    miss "scan flop [$inst getName] is in no chain"
  }
}

puts "layout check: $misses misses"
exit [expr {$misses > 0}]
