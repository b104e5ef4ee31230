source [file join [file dirname [info script]] common.tcl]
require_env {LAYOUT_LEFS VIEWS_LIBS VIEWS_PHYSICAL VIEWS_NETLIST}

# PHYSICAL NETLIST
# Fill, decap and tap cells have a layout and no timing, so every cell is resolved from its LEF
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_PHYSICAL)
link_design wallaby_tlb

set block [ord::get_db_block]
set physical 0
set logical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } else {
    dict set logical [string map {\\ {}} [$inst getName]] $master
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getITerms]]} { miss "no cell is joined to $name" }
}
if {!$physical} { miss "the physical netlist holds no fill, decap or tap cell" }

# AGAINST THE NETLIST WITHOUT THEM
# Every other instance is the same, of the same cell
set count 0
set file [open $::env(VIEWS_NETLIST)]
while {[gets $file line] >= 0} {
  if {![regexp {^ (\w+) (\\\S+|\S+) +\(} $line -> master name]} continue
  incr count
  set name [string map {\\ {}} $name]
  if {![dict exists $logical $name]} {
    miss "$name ($master) is not in the physical netlist"
  } elseif {[dict get $logical $name] ne $master} {
    miss "$name is [dict get $logical $name] in the physical netlist, $master in the other"
  }
}
close $file
if {$count != [dict size $logical]} { miss "$count instances in the netlist, [dict size $logical] other than fill, decap and tap in the physical one" }

puts "[llength [$block getInsts]] instances, $physical of them fill, decap or tap"
puts "FIGURE physical_misses $misses"
if {$misses} {
  puts "FAIL: $misses misses between the two netlists"
  exit 1
}
puts "PASS: physical netlist linked, every other cell as in the netlist"
