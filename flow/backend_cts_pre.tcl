# CLOCK ROOTS AT THE CENTRE
# The four phase-root muxes stand in a square at the centre of the core, and each root's unit gates (with the
# copies that the scan phases made) in a row beside their root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row [expr {round(0.270 * $dbu)}]

set roots {}
foreach inst [$block getInsts] {
  if {[string match *u_root.u_mux [string map {/ .} [$inst getName]]] &&
      [regexp {g_root\\?\[(\d)\\?\]} [$inst getName] -> phase]} {
    dict set roots $phase $inst
  }
}
if {[dict size $roots] != 4} {
  utl::error FLW 931 "expected four phase roots, found [dict size $roots]"
}

set gates {}
dict for {phase root} $roots {
  foreach iterm [[[$root findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match u_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      dict lappend gates $phase $inst
    }
  }
}

# Roots two rows apart around the centre, their gates in the rows between them, phases 0 and 1 west
dict for {phase root} $roots {
  set side [expr {$phase % 2 ? 1 : -1}]
  set level [expr {$phase < 2 ? 1 : -1}]
  set x [expr {$centre_x + $side * round(2.0 * $dbu)}]
  set y [expr {$centre_y + $level * 2 * $row}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set offset 0
  foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $gates $phase]] {
    $gate setLocation [expr {$x + $side * round((2.0 + $offset) * $dbu)}] [expr {$y + $level * $row}]
    $gate setPlacementStatus PLACED
    set offset [expr {$offset + [[$gate getMaster] getWidth] / double($dbu) + 0.2}]
  }
}
detailed_placement

# MACRO CLOCK PINS
# The macros leave the tree while it is built, so that they are not balanced as sinks of their own, and are
# hung on the register tree afterwards.
set ::backend_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend ::backend_macro_clocks [$inst getName] [$net getName]
  $pin disconnect
}
utl::info FLW 932 "Clock roots at the centre with [llength [concat {*}[dict values $gates]]] unit gates, [expr {[llength $::backend_macro_clocks] / 2}] macro clock pins held back"
