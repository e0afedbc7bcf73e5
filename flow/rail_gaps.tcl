# Rows that miss a Metal1 rail

# Every row needs a rail of the right net along each edge: VSS below and VDD
# above an upright row, the other way round in a flipped one. A cell placed
# on a stretch without one is cut off from that supply, so the stage stops
# on any such stretch.
set block [ord::get_db_block]
set rails [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} continue
      dict lappend rails "$net_name [expr {([$box yMin] + [$box yMax]) / 2}]" [list [$box xMin] [$box xMax]]
    }
  }
}

# A stretch narrower than a site is bridged by the rail pins of any cell
# that covers it, so only wider ones count.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rail_gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set upright [expr {[$row getOrient] eq "R0"}]
  foreach {net_name edge} [list [expr {$upright ? "VSS" : "VDD"}] [$box yMin] [expr {$upright ? "VDD" : "VSS"}] [$box yMax]] {
    set key "$net_name $edge"
    set covered [expr {[dict exists $rails $key] ? [lsort -integer -index 0 [dict get $rails $key]] : {}}]
    set x [$box xMin]
    set gaps {}
    foreach span $covered {
      lassign $span low high
      if {$low > $x} { lappend gaps [list $x [expr {min($low, [$box xMax])}]] }
      set x [expr {max($x, $high)}]
      if {$x >= [$box xMax]} break
    }
    if {$x < [$box xMax]} { lappend gaps [list $x [$box xMax]] }
    foreach gap $gaps {
      lassign $gap low high
      if {$high - $low < $site_width} continue
      lappend rail_gaps [format "%s has no %s rail from x %.2f to %.2f um" [$row getName] $net_name \
        [microns $low] [microns $high]]
    }
  }
}
puts "rail_gaps: stretches without a rail in [llength [$block getRows]] rows: [llength $rail_gaps]"
foreach gap $rail_gaps { puts "rail_gaps:   $gap" }
if {[llength $rail_gaps]} { error "[llength $rail_gaps] row stretches miss a Metal1 rail" }
