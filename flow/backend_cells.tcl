# CELLS AND AREA
# Cell area (taps, fill and decap apart), utilization as the plan defines it, hold buffers with the kind of end
# they pad, threshold shares, and the clock tree's cells.
# Environment: LAYOUT_LEFS, LAYOUT_DB, CELLS_REPORT
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cells 0
set cell_area 0.0
set taps 0.0
set macros 0.0
set physical 0.0
set flavour {}
set clock_area 0.0
set clock_cells 0
set hold_area 0.0
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set taps [expr {$taps + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    set physical [expr {$physical + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  regexp {_ASAP7_75t_(\w+)$} $name -> vt
  dict set flavour $vt [expr {[dict exists $flavour $vt] ? [dict get $flavour $vt] + $area : $area}]
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    incr clock_cells
    set clock_area [expr {$clock_area + $area}]
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    # The end that a chain of hold buffers pads
    set net [[$inst findITerm Y] getNet]
    set end other
    while {$net ne "NULL"} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[regexp {(^|/)hold\d+$} [$load getName]]} {
          set next [[$load findITerm Y] getNet]
          break
        }
        set pin [[$iterm getMTerm] getName]
        if {[[$load getMaster] isBlock]} {
          set end macro
        } elseif {$pin eq "SI"} {
          set end scan
        } elseif {$end ne "macro" && $end ne "scan"} {
          set end logic
        }
      }
      if {$next eq "NULL" && [llength [$net getBTerms]] && $end eq "other"} { set end port }
      set net $next
    }
    dict incr holds $end
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $::env(CELLS_REPORT) w]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "tap_area_um2 %.1f" $taps]
puts $report [format "fill_decap_area_um2 %.1f" $physical]
puts $report [format "macro_area_um2 %.1f" $macros]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $taps + $macros) / $core_area}]]
puts $report [format "clock_cells %d area_um2 %.1f" $clock_cells $clock_area]
set hold_count [tcl::mathop::+ 0 {*}[dict values $holds]]
puts $report [format "hold_buffers %d area_um2 %.1f share_pct %.2f" $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {end count} $holds { puts $report "hold_buffers_$end $count" }
dict for {vt area} $flavour { puts $report [format "vt_%s_pct %.1f" $vt [expr {100.0 * $area / $cell_area}]] }
close $report
puts [read [open $::env(CELLS_REPORT)]]
