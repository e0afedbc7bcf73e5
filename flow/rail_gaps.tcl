# Placement blockages over rows that miss a Metal1 rail

# pdngen trims a rail that runs along the notch line, because half of its
# width falls into the notch's routing obstruction. The row below it then has
# a rail on one edge only, and a cell placed there is cut off from one
# supply. Each stretch of a row that lacks a rail on either edge is blocked.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rails [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
      dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
}

# A stretch narrower than a site is bridged by the rail pins of any cell
# that covers it, so only wider ones count.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Hard blockages already in place, such as the notch
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend blocked [[$blockage getBBox] getBox] }
}

set rail_gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set gaps {}
  foreach edge [list [$box yMin] [$box yMax]] {
    set covered [expr {[dict exists $rails $edge] ? [lsort -integer -index 0 [dict get $rails $edge]] : {}}]
    set x [$box xMin]
    foreach span $covered {
      lassign $span low high
      if {$low > $x} { lappend gaps [list $x [expr {min($low, [$box xMax])}]] }
      set x [expr {max($x, $high)}]
      if {$x >= [$box xMax]} break
    }
    if {$x < [$box xMax]} { lappend gaps [list $x [$box xMax]] }
  }
  foreach gap [lsort -unique $gaps] {
    lassign $gap low high
    set inside 0
    foreach other $blocked {
      if {[$other xMin] <= $low && [$other xMax] >= $high && [$other yMin] <= [$box yMin] && [$other yMax] >= [$box yMax]} { set inside 1 }
    }
    if {$inside || $high - $low < $site_width} continue
    create_blockage -region [list [expr {double($low) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($high) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    lappend rail_gaps [format "%s from x %.2f to %.2f um" [$row getName] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
  }
}
puts "rail_gaps: [llength $rail_gaps] row stretches without both rails blocked"
foreach gap $rail_gaps { puts "rail_gaps:   $gap" }
