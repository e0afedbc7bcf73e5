# Decap cells in every placement region, in the gaps that placement left

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Regions, from the macros, the spare strips and the notch. A region is a
# box, and a point belongs to the first region that holds it.
set core [$block getCoreArea]
set notch_y [[notch_box] yMin]
set strips {}
foreach blockage [$block getBlockages] {
  set box [[$blockage getBBox] getBox]
  if {[$blockage isSoft]} { lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
set strips [lsort -integer -index 1 $strips]
set column_x0 [[macro_box u_table0] xMin]
set column_x1 [[macro_box u_table0] xMax]
set gather_x0 [[macro_box u_gather0] xMin]
set gather_x1 [[macro_box u_gather0] xMax]
set regions [list \
  "spare rows south" [lindex $strips 0] \
  "spare rows middle" [lindex $strips 1] \
  "engine channel A" [list $column_x0 [[macro_box u_table0] yMax] $column_x1 [[macro_box u_table1] yMin]] \
  "engine channel B" [list $column_x0 [[macro_box u_table2] yMax] $column_x1 [[macro_box u_table3] yMin]] \
  "merge channel A" [list $gather_x0 [[macro_box u_gather0] yMax] $gather_x1 [[macro_box u_gather1] yMin]] \
  "merge channel B" [list $gather_x0 [[macro_box u_gather2] yMax] $gather_x1 [[macro_box u_gather3] yMin]] \
  "north arm" [list [$core xMin] $notch_y [$core xMax] [$core yMax]] \
  "west strip" [list [$core xMin] [$core yMin] $column_x0 $notch_y] \
  "east region" [list $column_x1 [$core yMin] [$core xMax] $notch_y]]
proc region_of {x y} {
  global regions
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return ""
}

# Cell area by region, and the cells by row
set cell_area [dict create]
set occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  if {![is_logic $inst]} continue
  dict incr cell_area [region_of [$box xCenter] [$box yCenter]] [expr {[$master getWidth] * [$master getHeight]}]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [[$blockage getBBox] getBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Free stretches of every row, cut at region edges and kept on the sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stretches [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set origin [$row_box xMin]
  set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
  lappend taken [list [$row_box xMax] [$row_box xMax]]
  set x $origin
  foreach span $taken {
    lassign $span low high
    set low [expr {min($low, [$row_box xMax])}]
    if {$low > $x} {
      set cut $x
      foreach {name box} $regions {
        foreach edge [list [lindex $box 0] [lindex $box 2]] {
          if {$edge > $x && $edge < $low && $y >= [lindex $box 1] && $y < [lindex $box 3]} { lappend cut $edge }
        }
      }
      set cut [lsort -integer -unique [concat $cut $low]]
      for {set i 0} {$i < [llength $cut] - 1} {incr i} {
        set start [expr {$origin + int(ceil(([lindex $cut $i] - $origin) / double($site_width))) * $site_width}]
        set end [expr {$origin + int(floor(([lindex $cut [expr {$i + 1}]] - $origin) / double($site_width))) * $site_width}]
        if {$end > $start} { dict lappend stretches [region_of $start $y] [list $start $end $y [$row getOrient]] }
      }
    }
    set x [expr {max($x, $high)}]
    if {$x >= [$row_box xMax]} break
  }
}
if {[dict exists $stretches ""]} { error "decap: free rows outside every region, such as [lindex [dict get $stretches ""] 0]" }

# Each region gets its share, spread over its free stretches by carrying the
# remainder from one stretch to the next. A small cell more than the share
# keeps the last remainder from leaving a small region short.
set large [$db findMaster [lindex $decap_cells 0]]
set small [$db findMaster [lindex $decap_cells 1]]
set row_height [$large getHeight]
set index 0
set total_decap 0
set total_cells 0
foreach {name box} $regions {
  set area [expr {[dict exists $cell_area $name] ? [dict get $cell_area $name] : 0}]
  set target [expr {max($decap_fraction * $area, [$large getWidth] * $row_height) + [$small getWidth] * $row_height}]
  set free 0
  set region_stretches [expr {[dict exists $stretches $name] ? [dict get $stretches $name] : {}}]
  foreach stretch $region_stretches { set free [expr {$free + [lindex $stretch 1] - [lindex $stretch 0]}] }
  if {$free == 0} { error "decap: no free rows in the $name" }
  set share [expr {min(1.0, $target / ($free * double($row_height)))}]
  set credit 0.0
  set placed 0
  foreach stretch $region_stretches {
    lassign $stretch start end y orientation
    set credit [expr {$credit + ($end - $start) * $share}]
    set x $start
    foreach master [list $large $small] {
      while {$credit >= [$master getWidth] && $x + [$master getWidth] <= $end} {
        set instance decap_$index
        place_inst -name $instance -cell [$master getName] -status FIRM -orientation $orientation \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set x [expr {$x + [$master getWidth]}]
        set credit [expr {$credit - [$master getWidth]}]
        set placed [expr {$placed + [$master getWidth] * $row_height}]
        incr index
      }
    }
  }
  set total_decap [expr {$total_decap + $placed}]
  set total_cells [expr {$total_cells + $area}]
  puts [format "decap: %-18s cells %9.0f um2, decap %7.0f um2, %5.1f%%" $name \
    [expr {$area / double($dbu * $dbu)}] [expr {$placed / double($dbu * $dbu)}] [expr {$area ? 100.0 * $placed / $area : 0}]]
}
puts [format "decap: %d cells, %.0f um2 against %.0f um2 of cells, %.1f%%" $index \
  [expr {$total_decap / double($dbu * $dbu)}] [expr {$total_cells / double($dbu * $dbu)}] [expr {100.0 * $total_decap / $total_cells}]]
global_connect
