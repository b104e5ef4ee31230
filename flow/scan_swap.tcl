# SCAN SWAP
# Every flop becomes its scan twin of the same drive and threshold (DFFHQNxN to SDFHxN, both with QN only). The
# scan data pins stay open until the chains are stitched after placement, and every scan enable, the clock
# gates' test enables included, goes to scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 911 "no net scan_en"
}

proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setOrient $orientation
  $inst setLocation {*}$location
  if {$status ne "NONE"} { $inst setPlacementStatus $status }
  return $inst
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
      utl::error FLW 912 "no scan twin for $master"
    }
    set inst [replace_master $inst $scan]
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    utl::error FLW 913 "[$inst getName] is a $master, which has no scan twin here"
  } elseif {[string match ICGx* $master]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
  }
}
utl::info FLW 914 "Scan swap: $swapped flops"

# Tie cells that held the inferred gates' test enables low and drive nothing now
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} { odb::dbInst_destroy $inst }
}

global_connect
