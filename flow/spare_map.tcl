# Spare-cell map of a saved layout, with its share of the instances and its reach

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage_procs.tcl]
read_db $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare cells by set, and the logic instances beside them
set logic_count 0
set spare_cells {}
set sets [dict create]
foreach inst [$block getInsts] {
  if {![is_logic $inst]} continue
  incr logic_count
  if {![regexp {^(spare_[0-9]+)_[0-9]+$} [$inst getName] -> set_name]} continue
  lappend spare_cells $inst
  set box [$inst getBBox]
  dict lappend sets $set_name [list [$box xCenter] [$box yCenter]]
}
if {![llength $spare_cells]} { error "spare_map: no spare cells in $::env(LAYOUT)" }

# Map: instance, master and lower-left corner in um
set map [open $::env(MAP) w]
puts $map "# instance master x_um y_um"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_cells] {
  lassign [$inst getLocation] x y
  puts $map [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $map

# Farthest point of the L-shaped core from a spare cell, on a 10 um grid
set core [$block getCoreArea]
set notch [notch_box]
set boxes [dict map {name centres} $sets {
  set xs [lmap centre $centres { lindex $centre 0 }]
  set ys [lmap centre $centres { lindex $centre 1 }]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}]
set step [expr {10 * $dbu}]
set worst 0
set farthest {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    if {$x > [$notch xMin] && $y > [$notch yMin]} continue
    set best 1e12
    dict for {name box} $boxes {
      lassign $box x0 y0 x1 y1
      if {hypot(max($x0 - $x, 0, $x - $x1), max($y0 - $y, 0, $y - $y1)) >= $best} continue
      foreach centre [dict get $sets $name] {
        set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
    }
    if {$best > $worst} { set worst $best; set farthest [list $x $y] }
  }
}

set share [expr {100.0 * [llength $spare_cells] / $logic_count}]
set reach [expr {$worst / $dbu}]
puts [format "spare_map: %d sets, %d cells of %d logic instances (%.2f%%), farthest core point %.1f um from a set at (%.0f, %.0f) um" \
  [dict size $sets] [llength $spare_cells] $logic_count $share $reach \
  [expr {[lindex $farthest 0] / double($dbu)}] [expr {[lindex $farthest 1] / double($dbu)}]]
if {$share < 100.0 * $spare_share_limit} { error [format "spare_map: spare cells are %.2f%% of the instances, under %.1f%%" $share [expr {100.0 * $spare_share_limit}]] }
if {$reach > $spare_reach_um} { error [format "spare_map: a core point lies %.1f um from the nearest set, over %.0f um" $reach $spare_reach_um] }
