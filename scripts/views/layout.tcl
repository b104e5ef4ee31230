source [file join [file dirname [info script]] common.tcl]
require_env {VIEWS_DB VIEWS_DIR VIEWS_WORK VIEWS_RC_CORNERS PLATFORM_DIR}
if {![file exists $::env(VIEWS_DB)]} { cannot_run "no $::env(VIEWS_DB)" }
set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# NETLISTS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/wallaby_tlb.v
write_verilog -include_pwr_gnd $out/wallaby_tlb.physical.v

# PARASITICS
# One file for each process corner of the kit's extraction rules, given as NAME:INDEX
foreach corner $::env(VIEWS_RC_CORNERS) {
  lassign [split $corner :] name index
  define_process_corner -ext_model_index $index $name
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out/wallaby_tlb.$name.spef
}

# PIN TABLE
# Each block pin's shapes as the database holds them, for the read-back of the abstract
set table [open $::env(VIEWS_WORK)/pins.tsv w]
puts $table "pin\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
    }
  }
}
close $table

# SUPPLY PINS UNDER THE BUMPS
# The bumps stand on a 50 um grid centred on the die, VDD and VSS alternating as a checkerboard, each with a
# 16 um pad. A supply pin of the abstract is the piece of each top strap of its net that lies under one of its
# bumps, one port a bump, in place of the grid's full straps.
set top [$tech findLayer M9]
set die [$block getDieArea]
set pitch [expr {round(50.0 * $dbu)}]
set pad [expr {round(16.0 * $dbu)}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set columns [expr {([$die dx] / 2 - $pad / 2) / $pitch}]
set rows [expr {([$die dy] / 2 - $pad / 2) / $pitch}]

foreach name {VDD VSS} parity {0 1} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} { cannot_run "$name has no single block pin" }
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $top} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }

  set bumps 0
  set shapes 0
  for {set i -$columns} {$i <= $columns} {incr i} {
    for {set j -$rows} {$j <= $rows} {incr j} {
      if {(($i + $j) % 2 + 2) % 2 != $parity} continue
      set x [expr {$centre_x + $i * $pitch}]
      set y [expr {$centre_y + $j * $pitch}]
      set pieces {}
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x1 - $x0 < $y1 - $y0} {
          if {abs(($x0 + $x1) / 2 - $x) > $pad / 2} continue
          set piece [list $x0 [expr {max($y0, $y - $pad / 2)}] $x1 [expr {min($y1, $y + $pad / 2)}]]
        } else {
          if {abs(($y0 + $y1) / 2 - $y) > $pad / 2} continue
          set piece [list [expr {max($x0, $x - $pad / 2)}] $y0 [expr {min($x1, $x + $pad / 2)}] $y1]
        }
        if {[lindex $piece 0] < [lindex $piece 2] && [lindex $piece 1] < [lindex $piece 3]} { lappend pieces $piece }
      }
      if {![llength $pieces]} { cannot_run "no $name strap on $top under the bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])" }
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      foreach piece $pieces {
        odb::dbBox_create $bpin $top {*}$piece
        incr shapes
      }
      incr bumps
    }
  }
  puts "$name: $bumps bumps, $shapes pin shapes on [$top getName]"
}

# ABSTRACT
# Every layer in use is blocked over the die; the obstructions are then kept on M1 to M7 only, where the
# block routes its signals
set abstract $::env(VIEWS_WORK)/abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set kept {M1 M2 M3 M4 M5 M6 M7}
set in [open $abstract]
set lef [open $out/wallaby_tlb.lef w]
set in_obs 0
set keep 1
set obs_layers {}
while {[gets $in line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $kept}]
    if {$keep} { lappend obs_layers $layer }
  }
  if {!$in_obs || $keep || [regexp {^\s*OBS\s*$} $line]} { puts $lef $line }
}
close $in
close $lef
if {$obs_layers ne $kept} { cannot_run "the abstract blocks $obs_layers, not $kept" }
puts "abstract: obstructions on $obs_layers"
puts "PASS: netlists, parasitics and abstract written"
