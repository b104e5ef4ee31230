# MACRO BAND
# The eight way macros stand upright in one band across the middle of the core, bank 0 west and bank 1 east.
# Each bank is two facing pairs around a compare channel: MY (pins east), channel, R0 (pins west), with the
# inner two back to back. The two small macros share the centre column, victim buffer north, walk cache south.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set channel $::env(FLOW_COMPARE_CHANNEL)
set row_height 0.270

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

# Way macros by bank, in name order (way 0 first)
set ways {}
set small {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      utl::error FLW 901 "way macro [$inst getName] has no bank in its name"
    }
    dict lappend ways $bank $inst
  } elseif {$master eq "fakeram_32x46"} {
    lappend small $inst
  }
}
if {[dict size $ways] != 2 || [llength [dict get $ways 0]] != 4 || [llength [dict get $ways 1]] != 4} {
  utl::error FLW 902 "expected four way macros in each of two banks, found [dict size $ways] banks"
}

lassign [size_of [lindex [dict get $ways 0] 0]] way_width way_height
set gap 0.864
set bank_width [expr {4 * $way_width + 2 * $channel + $gap}]
set band_bottom [snap [expr {$core_bottom + ($core_height - $way_height) / 2}] $row_height]
set centre [expr {$core_left + $core_width / 2}]
set column [expr {$core_width - 2 * $bank_width - 2 * $::env(FLOW_EDGE_CHANNEL)}]
if {$column < 10.0} {
  utl::error FLW 903 "core width $core_width leaves a centre column of only $column um"
}

# Offsets of the four ways inside a bank, with orientation. Positions are snapped to 0.432 um, where sites and
# M5 tracks meet, and the inner pair keeps a small gap so that snapping cannot make them overlap.
set offsets [list \
  0 MY \
  [expr {$way_width + $channel}] R0 \
  [expr {2 * $way_width + $channel + $gap}] MY \
  [expr {3 * $way_width + 2 * $channel + $gap}] R0]

foreach bank {0 1} {
  set left [expr {$bank == 0 ? $centre - $column / 2 - $bank_width : $centre + $column / 2}]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $ways $bank]] {offset orientation} $offsets {
    set x [snap [expr {$left + $offset}] 0.432]
    place_macro -macro_name [$inst getName] -location [list $x $band_bottom] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
}

# Centre column
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $small] {
  lassign [size_of $inst] width height
  set x [snap [expr {$centre - $width / 2}] 0.432]
  if {[string match *victim* [$inst getName]]} {
    set y [snap [expr {$band_bottom + $way_height - $height - 4.0}] $row_height]
  } else {
    set y [snap [expr {$band_bottom + 4.0}] $row_height]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}
