# BUMP FEED POINTS
# Bumps stand on a 50 um grid centred on the die, VDD and VSS alternating as a checkerboard. Each feeds the top
# straps of its own net under its 16 um pad, at the strap's centre line where it crosses the pad's middle and
# 6 um to either side, and the points are printed as sign-off's power sources.
# Environment: LAYOUT_LEFS, LAYOUT_DB, BUMP_REPORT
foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pitch 50.0
set pad 16.0
set top M9

# Straps of each supply net on the top layer, as {low high centre} across their run, and their direction
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top} continue
      set box [list [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}] \
        [expr {[$wire xMax] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
      dict lappend straps $name $box
    }
  }
}

set columns [expr {int(floor(($die_width / 2 - $pad / 2) / $pitch))}]
set rows [expr {int(floor(($die_height / 2 - $pad / 2) / $pitch))}]
set sources {VDD {} VSS {}}
set bumps 0
for {set i -$columns} {$i <= $columns} {incr i} {
  for {set j -$rows} {$j <= $rows} {incr j} {
    set x [expr {$die_width / 2 + $i * $pitch}]
    set y [expr {$die_height / 2 + $j * $pitch}]
    set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    incr bumps
    foreach box [dict get $straps $net] {
      lassign $box x0 y0 x1 y1
      if {$x1 - $x0 > $y1 - $y0} {
        set centre [expr {($y0 + $y1) / 2}]
        if {abs($centre - $y) > $pad / 2} continue
        foreach dx {-6.0 0.0 6.0} {
          set px [expr {$x + $dx}]
          if {$px > $x0 && $px < $x1} { dict lappend sources $net [format {["%s", %.3f, %.3f]} $top $px $centre] }
        }
      } else {
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) > $pad / 2} continue
        foreach dy {-6.0 0.0 6.0} {
          set py [expr {$y + $dy}]
          if {$py > $y0 && $py < $y1} { dict lappend sources $net [format {["%s", %.3f, %.3f]} $top $centre $py] }
        }
      }
    }
  }
}

set report [open $::env(BUMP_REPORT) w]
puts $report "# $bumps bumps at a $pitch um pitch, feed points on the $top straps under each"
foreach net {VDD VSS} {
  puts $report "sources.$net = \["
  puts $report "  [join [dict get $sources $net] ",\n  "],"
  puts $report "\]"
}
close $report
utl::info FLW 951 "$bumps bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points"
