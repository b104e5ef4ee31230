# PINS
# Each pin gets a wanted position along its edge; pins are then laid out in that order at least one pitch
# apart, on the edge's pin layer, and moved onto the nearest free track.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Spreads names evenly over [from, to] of an edge.
proc spread {names from to} {
  set wanted {}
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    lappend wanted [list $name [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]]
    incr index
  }
  return $wanted
}

proc place_edge {edge wanted} {
  set pitch $::env(FLOW_PIN_PITCH)
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set last -1e9
  foreach item [lsort -real -index 1 $wanted] {
    lassign $item name position
    set position [expr {max($position, $last + $pitch)}]
    set last $position
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west  { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
}

# NORTH: the four L1 ports, port 0 west to port 3 east
set north {}
for {set port 0} {$port < 4} {incr port} {
  set names {}
  foreach {bus width} {l1_req_valid 1 l1_req_ready 1 l1_req_vpn 36 l1_req_asid 16 l1_req_tag 6
                       l1_rsp_valid 1 l1_rsp_ready 1 l1_rsp_tag 6 l1_rsp_ppn 36 l1_rsp_perm 4
                       l1_rsp_page_2m 1 l1_rsp_fault 1} {
    for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  set from [expr {$core_left + ($port + 0.08) * $core_width / 4}]
  set to [expr {$core_left + ($port + 0.92) * $core_width / 4}]
  lappend north {*}[spread $names $from $to]
}
place_edge north $north

# SOUTH: AXI4 under the walker, shootdown east of it
set axi [concat [bits axi_ar*] [bits axi_r*]]
set south [spread $axi [expr {$core_left + 0.15 * $core_width}] [expr {$core_left + 0.60 * $core_width}]]
lappend south {*}[spread [bits shootdown_*] [expr {$core_left + 0.64 * $core_width}] [expr {$core_left + 0.85 * $core_width}]]
place_edge south $south

# WEST: AHB-Lite to the north, clocks and resets at mid-height, and the scan pins of each chain band at its height
set west [spread [bits ahb_*] [expr {$core_bottom + 0.58 * $core_height}] [expr {$core_bottom + 0.95 * $core_height}]]
lappend west {*}[spread {clk_fabric fabric_rst_n scan_clk0 scan_clk1 clk_core scan_clk2 scan_clk3 core_rst_n test_mode scan_en} \
  [expr {$core_bottom + 0.47 * $core_height}] [expr {$core_bottom + 0.53 * $core_height}]]
for {set band 0} {$band < 4} {incr band} {
  set names {}
  for {set phase 0} {$phase < 4} {incr phase} {
    set chain [expr {4 * $phase + $band}]
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set centre [expr {$core_bottom + ($band + 0.5) * $core_height / 4}]
  lappend west {*}[spread $names [expr {$centre - 3.0}] [expr {$centre + 3.0}]]
}
place_edge west $west
