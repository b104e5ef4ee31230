source [file join [file dirname [info script]] common.tcl]
require_env {VIEWS_TECH_LEFS VIEWS_LEF VIEWS_MODEL VIEWS_WRAPPER VIEWS_PINS PLATFORM_DIR}

# WRAPPER
# The block as one macro, linked from its abstract and its timing model
foreach lef $::env(VIEWS_TECH_LEFS) { read_lef $lef }
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_MODEL)
read_verilog $::env(VIEWS_WRAPPER)
link_design wallaby_tlb_wrapper

set db [ord::get_db]
set master [$db findMaster wallaby_tlb]
if {$master eq "NULL"} { cannot_run "the abstract holds no macro wallaby_tlb" }
if {[$master getType] ne "BLOCK"} { miss "the abstract's class is [$master getType], not BLOCK" }
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# PINS AGAINST THE LAYOUT
# Signal pins have the database's shapes, each on the block's edge. Supply pins lie on the top straps of their
# own net.
set layout {}
set file [open $::env(VIEWS_PINS)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] pin direction use layer x0 y0 x1 y1
  dict lappend layout $pin [list $direction $use $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
}
close $file
if {![dict size $layout]} { cannot_run "no pin in $::env(VIEWS_PINS)" }

foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $layout $name]} {
    miss "$name is a pin of the abstract and not of the layout"
    continue
  }
  set shapes [dict get $layout $name]
  lassign [lindex $shapes 0] direction use
  if {[$mterm getIoType] ne $direction} { miss "$name is [$mterm getIoType] in the abstract, $direction in the layout" }
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] { lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  if {![llength $boxes]} { miss "$name has no shape in the abstract" }
  if {$use in {POWER GROUND}} {
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set inside 0
      foreach shape $shapes {
        lassign $shape - - strap_layer sx0 sy0 sx1 sy1
        if {$strap_layer eq $layer && $x0 >= $sx0 && $y0 >= $sy0 && $x1 <= $sx1 && $y1 <= $sy1} { set inside 1 }
      }
      if {!$inside || $layer ne "M9"} { miss "$name shape $box lies on no strap of its net on M9" }
    }
  } else {
    set expected [lsort [lmap shape $shapes { lrange $shape 2 end }]]
    if {[lsort $boxes] ne $expected} { miss "$name has $boxes in the abstract, $expected in the layout" }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$x0 > 0 && $y0 > 0 && $x1 < $width && $y1 < $height} { miss "$name shape $box is off the block's edge" }
    }
  }
}
foreach name [dict keys $layout] {
  if {[$master findMTerm $name] eq "NULL"} { miss "$name is a pin of the layout and not of the abstract" }
}

# ABSTRACT AGAINST THE MODEL
set cell [lindex [get_lib_cells */wallaby_tlb] 0]
if {$cell eq ""} { cannot_run "the model holds no cell wallaby_tlb" }
set model_pins {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} { dict set model_pins [[$members next] name] 1 }
    $members finish
  } else {
    dict set model_pins [$port name] 1
  }
}
$ports finish
foreach mterm [$master getMTerms] {
  if {![dict exists $model_pins [$mterm getName]]} { miss "[$mterm getName] is a pin of the abstract and not of the model" }
}
foreach name [dict keys $model_pins] {
  if {[$master findMTerm $name] eq "NULL"} { miss "$name is a pin of the model and not of the abstract" }
}

# PLACEMENT
# A die with 14 um around the block, on the kit's rows and tracks
set margin 14.0
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width / double($dbu) + 2 * $margin}] [expr {$height / double($dbu) + 2 * $margin}]] \
  -core_area [list 1 1 [expr {$width / double($dbu) + 2 * $margin - 1}] [expr {$height / double($dbu) + 2 * $margin - 1}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0

set block [ord::get_db_block]
set inst [$block findInst u_block]
if {$inst eq "NULL" || [$inst getMaster] ne $master} { cannot_run "the wrapper's u_block is not the abstract's macro" }
if {![$inst isPlaced]} { miss "u_block is not placed" }
set box [$inst getBBox]
set die [$block getDieArea]
if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
  miss "u_block lies outside the die"
}
set connected 0
foreach iterm [$inst getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [[$iterm getMTerm] getName]} {
    miss "u_block/[[$iterm getMTerm] getName] is not on its wrapper port"
  } else {
    incr connected
  }
}

puts "abstract [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [llength [$master getMTerms]] pins, $connected linked to the wrapper"
puts "FIGURE macro_misses $misses"
if {$misses} {
  puts "FAIL: $misses misses between the abstract, the model and the layout"
  exit 1
}
puts "PASS: abstract and [file tail $::env(VIEWS_MODEL)] link, place and agree with the layout's pins"
