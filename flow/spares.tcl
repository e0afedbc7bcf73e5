# Spare sets of gates and scan flops, tied off and spread over the core

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Spare cells, as a share of the logic instances in the design
set logic_count 0
foreach inst [$block getInsts] { incr logic_count [is_logic $inst] }
set spare_count [expr {$spare_fraction * $logic_count / (1.0 - $spare_fraction)}]

# The L-shaped core: the core's box less the hard blockage in its north-east corner
set core [$block getCoreArea]
set notch [notch_box]
proc in_core {x y} {
  global core notch
  expr {$x >= [$core xMin] && $x <= [$core xMax] && $y >= [$core yMin] && $y <= [$core yMax]
        && !($x > [$notch xMin] && $y > [$notch yMin])}
}

# Points of the core on a 20 um grid, and their distance to the nearest set
set step [expr {20 * $dbu}]
set columns [expr {[$core dx] / $step + 1}]
set grid_rows [expr {[$core dy] / $step + 1}]
set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    set x [expr {[$core xMin] + $i * $step}]
    set y [expr {[$core yMin] + $j * $step}]
    if {[in_core $x $y]} { dict set points [list $i $j] [list $x $y] }
  }
}
set reach [dict map {key point} $points { expr {1e12} }]

# Places that a set can take: along every other row and every row of the
# spare strips, 30 um apart, clear of hard blockages. The spare strips are
# soft blockages.
set hard {}
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend strips [[$blockage getBBox] getBox]
  } else {
    lappend hard [[$blockage getBBox] getBox]
  }
}
set places {}
set row_index 0
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set box [$row getBBox]
  set in_strip 0
  foreach strip $strips {
    if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]} { set in_strip 1 }
  }
  if {[incr row_index] % 2 && !$in_strip} continue
  for {set x [expr {[$box xMin] + 15 * $dbu}]} {$x < [$box xMax] - 15 * $dbu} {incr x [expr {30 * $dbu}]} {
    set y [$box yMin]
    set free 1
    foreach other $hard {
      if {$x >= [$other xMin] && $x < [$other xMax] && $y >= [$other yMin] && $y < [$other yMax]} { set free 0 }
    }
    if {$free} { lappend places [list $x $y] }
  }
}

# Grid points within a radius of a place
proc covered_by {place radius} {
  global points core step
  lassign $place x y
  set found {}
  set i0 [expr {max(0, int(floor(($x - $radius - [$core xMin]) / double($step))))}]
  set j0 [expr {max(0, int(floor(($y - $radius - [$core yMin]) / double($step))))}]
  set i1 [expr {int(ceil(($x + $radius - [$core xMin]) / double($step)))}]
  set j1 [expr {int(ceil(($y + $radius - [$core yMin]) / double($step)))}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {![dict exists $points [list $i $j]]} continue
      lassign [dict get $points [list $i $j]] px py
      if {hypot($px - $x, $py - $y) <= $radius} { lappend found [list $i $j] }
    }
  }
  return $found
}

# Adds a set at a place, and brings the distances up to date
set sites {}
proc add_site {site} {
  global sites points reach
  lappend sites $site
  lassign $site sx sy
  dict for {key point} $points {
    lassign $point px py
    dict set reach $key [expr {min([dict get $reach $key], hypot($px - $sx, $py - $sy))}]
  }
}

proc nearest_place {x y} {
  global places
  set nearest ""
  set best 1e12
  foreach place $places {
    lassign $place px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best} { set best $distance; set nearest $place }
  }
  return $nearest
}

# The table column has rows between its macros only in the engine channels
# and the two spare strips, so each strip takes three sets, 261 um apart
# across the 784 um column.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [[$blockage getBBox] getBox]
  foreach share {0.1667 0.5 0.8333} {
    add_site [nearest_place [expr {[$box xMin] + $share * [$box dx]}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Then the place that covers most of the points still out of reach, until
# none is left. The reach keeps a margin for legalization. Counts are kept
# from earlier rounds and taken afresh only for the best place, which is
# enough, because a count never grows.
set margin_um 10.0
set radius [expr {($spare_reach_um - $margin_um) * $dbu}]
set open [dict filter $reach script {key distance} { expr {$distance > $radius} }]
set queue {}
foreach place $places { lappend queue [list [llength [covered_by $place $radius]] $place] }
while {[dict size $open]} {
  set queue [lsort -integer -decreasing -index 0 $queue]
  lassign [lindex $queue 0] count place
  set fresh 0
  foreach key [covered_by $place $radius] { if {[dict exists $open $key]} { incr fresh } }
  if {$fresh < [lindex $queue 1 0]} {
    lset queue 0 0 $fresh
    continue
  }
  if {$fresh == 0} {
    error "spares: [dict size $open] points of the core lie beyond the reach of every place, such as [dict get $points [lindex [dict keys $open] 0]]"
  }
  add_site $place
  set queue [lrange $queue 1 end]
  foreach key [covered_by $place $radius] { dict unset open $key }
}

# Sets that other sets make redundant, the last found first, are dropped
set cover [dict map {key point} $points { expr {0} }]
foreach site $sites {
  foreach key [covered_by $site $radius] { dict incr cover $key }
}
set kept {}
foreach site [lreverse $sites] {
  set needed 0
  set keys [covered_by $site $radius]
  foreach key $keys { if {[dict get $cover $key] < 2} { set needed 1; break } }
  if {$needed} {
    lappend kept $site
  } else {
    foreach key $keys { dict incr cover $key -1 }
  }
}
set sites {}
set reach [dict map {key point} $points { expr {1e12} }]
foreach site [lreverse $kept] { add_site $site }

# Denser sets over the blocks that a metal revision is likeliest to change:
# every point of the box that holds the middle 80% of the block's cells each
# way, and that a place can reach, within the shorter reach
proc middle {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  list [lindex $values [expr {$count / 10}]] [lindex $values [expr {$count - 1 - $count / 10}]]
}
foreach module $spare_dense_modules {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match "${module}.*" [$inst getName]] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq ""} { error "spares: no placed cell in $module" }
  lassign [middle $xs] x0 x1
  lassign [middle $ys] y0 y1
  set dense_radius [expr {($spare_dense_reach_um - $margin_um) * $dbu}]
  set open [dict filter $reach script {key distance} {
    lassign [dict get $points $key] px py
    expr {$distance > $dense_radius && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1}
  }]
  set added 0
  while {[dict size $open]} {
    set best 0
    foreach place $places {
      set fresh 0
      foreach key [covered_by $place $dense_radius] { if {[dict exists $open $key]} { incr fresh } }
      if {$fresh > $best} { set best $fresh; set chosen $place }
    }
    if {$best == 0} break
    add_site $chosen
    incr added
    foreach key [covered_by $chosen $dense_radius] { dict unset open $key }
  }
  puts [format "spares: %d sets more over %s (%.0f x %.0f um), %d points of it beyond %.0f um of any place" \
    $added $module [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [dict size $open] \
    $spare_dense_reach_um]
}

# Each set takes the first cells of the list, as many as the count asks for
set set_size [expr {int(ceil($spare_count / [llength $sites]))}]
if {$set_size > [llength $spare_set]} { error "spares: sets of $set_size cells, but the list has [llength $spare_set]" }
set spare_set [lrange $spare_set 0 [expr {$set_size - 1}]]

# Ties one group of input pins to low, with a tie cell for each 8 of them
proc tie_low {prefix pins x y} {
  global block spare_tie_cell
  set ties {}
  set index 0
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set name ${prefix}_tie_$index
    place_inst -name $name -cell $spare_tie_cell -location [list $x $y]
    set net [odb::dbNet_create $block ${name}_low]
    [[$block findInst $name] findITerm L_LO] connect $net
    foreach pin [lrange $pins $first [expr {$first + 7}]] { $pin connect $net }
    lappend ties $name
    incr index
  }
  return $ties
}

# The sets: flops in one row, gates and ties in the row above, both from the
# place to the east. Legalization then finds each cell a site nearby. A
# flop with its clock pin tied would be a register without a clock, so the
# flops' clock pins go to the core clock at its pad (clock_root), and the
# tree takes them in. The gates and their ties are kept as they are.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set dont_touch {}
set created 0
set index 0
foreach site $sites {
  lassign $site sx sy
  set prefix [format "spare_%02d" $index]
  set flop_x [expr {double($sx) / $dbu}]
  set gate_x $flop_x
  set flop_y [expr {double($sy) / $dbu}]
  set gate_y [expr {double($sy + $row_height) / $dbu}]
  if {$sy + $row_height >= [$core yMax] - $row_height} { set gate_y [expr {double($sy - $row_height) / $dbu}] }
  set flop_pins {}
  set gate_pins {}
  set cell_index 0
  foreach master_name $spare_set {
    set master [$db findMaster $master_name]
    set name ${prefix}_$cell_index
    set flop [string match *df* $master_name]
    if {$flop} {
      place_inst -name $name -cell $master_name -location [list $flop_x $flop_y]
      set flop_x [expr {$flop_x + double([$master getWidth]) / $dbu}]
    } else {
      place_inst -name $name -cell $master_name -location [list $gate_x $gate_y]
      set gate_x [expr {$gate_x + double([$master getWidth]) / $dbu}]
      lappend dont_touch $name
    }
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_root
      } elseif {$flop} {
        lappend flop_pins $iterm
      } else {
        lappend gate_pins $iterm
      }
    }
    incr cell_index
    incr created
  }
  tie_low ${prefix}_flops $flop_pins $flop_x $flop_y
  lappend dont_touch {*}[tie_low ${prefix}_gates $gate_pins $gate_x $gate_y]
  incr index
}
set_dont_touch $dont_touch
puts [format "spares: %d sets of %d cells, %d cells beside %d logic instances (%.2f%%)" \
  [llength $sites] [llength $spare_set] $created $logic_count [expr {100.0 * $created / ($logic_count + $created)}]]
