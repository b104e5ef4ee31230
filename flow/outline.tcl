# OUTLINE
# A 3:2 core at the target utilization, from the netlist's own area. Standard cells are grown for the scan swap
# and for what the clock tree, repair and taps will add; the frozen outline, once set, wins.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} { incr flops }
  }
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set scan_area [expr {$flops * ([master_area SDFHx1_ASAP7_75t_R] - [master_area DFFHQNx1_ASAP7_75t_R])}]
set final_cells [expr {($cell_area + $scan_area) * (1.0 + $::env(FLOW_CELL_GROWTH))}]
set core_area [expr {($final_cells + $macro_area) / $::env(FLOW_UTILIZATION)}]

set site_width 0.054
set row_height 0.270
set core_width [expr {ceil(sqrt($core_area * 1.5) / (4 * $site_width)) * 4 * $site_width}]
set core_height [expr {ceil($core_width / 1.5 / (2 * $row_height)) * 2 * $row_height}]
if {[info exists ::env(FLOW_CORE_SIZE)] && $::env(FLOW_CORE_SIZE) ne ""} {
  lassign $::env(FLOW_CORE_SIZE) core_width core_height
}

lassign $::env(FLOW_CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cells_um2 %.1f\nflops %d\nscan_um2 %.1f\ngrown_cells_um2 %.1f\nmacros_um2 %.1f" \
  $cell_area $flops $scan_area $final_cells $macro_area]
puts $report [format "core_um %.3f %.3f\ndie_um %.3f %.3f\nutilization_planned %.3f" \
  $core_width $core_height $die_width $die_height [expr {($final_cells + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "Outline: core $core_width x $core_height um from $cell_area um2 of cells and $macro_area um2 of macros"
