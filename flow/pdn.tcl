# Power grid of amasya_chip

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage_procs.tcl
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "build/floorplan/floorplan.odb"}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/pdn"}]
file mkdir $results
set_thread_count $threads

read_db $floorplan
set block [ord::get_db_block]
set tech [$block getTech]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
global_connect

# Notch corner, from its hard placement blockage
set core [$block getCoreArea]
set notch [notch_box]
set notch_x [microns [expr {[$notch xMin] - [$core xMin]}]]
set notch_y [microns [expr {[$notch yMin] - [$core yMin]}]]

# Core grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width_um -spacings $ring_spacing_um \
  -core_offsets $ring_core_offset_um

# Inner edges of the ring
# pdngen draws its ring around the bounding box, and the routing blockage of
# the notch cuts that ring where it passes the notch. A pair of ring-wide
# straps along the notch's west and south edges closes it into an L. A
# strap's offset is that of its centre.
set ring_pair [expr {2 * $ring_width_um + $ring_spacing_um}]
set inner_offset [expr {$ring_core_offset_um + $ring_pair - $ring_width_um / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $ring_width_um -spacing $ring_spacing_um \
  -pitch [expr {2 * $notch_x}] -offset [expr {$notch_x - $inner_offset}] \
  -number_of_straps 1 -starts_with POWER -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $ring_width_um -spacing $ring_spacing_um \
  -pitch [expr {2 * $notch_y}] -offset [expr {$notch_y - $inner_offset}] \
  -number_of_straps 1 -starts_with POWER -extend_to_core_ring

# Rails and straps
add_pdn_stripe -grid core -layer Metal1 -width $rail_width_um -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width_um -pitch $strap_pitch_um \
  -offset $strap_offset_um -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width_um -pitch $strap_pitch_um \
  -offset $strap_offset_um -extend_to_core_ring
# A rail carries a few microamperes into each stack, so the stacks keep to
# a few cuts across the strap and leave Metal2 to Metal5 their tracks.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Macro grids
# Metal5 straps cross the macros' upright Metal4 supply pins. The offset
# counts from the macro's south edge in either orientation, and a VDD strap
# must fall into the band of short VDD! pins beside the pin edge. The common
# offset does that for the 64-tag memories whichever way their pin edge
# faces. On the 512x32 bank facing north, a VDD strap straddles the band's
# lower end, which gets no via there (66 PDN-0110 warnings), so a memory like
# that gets a grid of its own with a VDD strap centred in the band.
proc short_supply_band {master} {
  set band 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] != "VDD!"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height < [$master getHeight]} { set band [expr {max($band, [$box yMax])}] }
      }
    }
  }
  return [microns $band]
}
proc north_offset {master} {
  global macro_strap_width_um macro_strap_pitch_um macro_strap_offset_um
  set height [microns [$master getHeight]]
  set low [expr {$height - [short_supply_band $master]}]
  set inside 0
  set straddles 0
  for {set y $macro_strap_offset_um} {$y + $macro_strap_width_um <= $height} {set y [expr {$y + $macro_strap_pitch_um}]} {
    if {$y >= $low} { set inside 1 }
    if {$y < $low && $y + $macro_strap_width_um > $low} { set straddles 1 }
  }
  if {$inside && !$straddles} { return $macro_strap_offset_um }
  set centre [expr {($low + $height - $macro_strap_width_um) / 2}]
  return [expr {round(fmod($centre, $macro_strap_pitch_um) / 0.01) * 0.01}]
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} { lappend macro_masters [$master getName] }
}
set own_grids {}
foreach name [lsort $macro_masters] {
  set offset [north_offset [[ord::get_db] findMaster $name]]
  if {$offset != $macro_strap_offset_um} { lappend own_grids $name $offset }
}
proc macro_grid {name cells orientation offset} {
  global ring_spacing_um macro_strap_width_um macro_strap_pitch_um
  define_pdn_grid -name $name -macro -cells $cells -orient $orientation -halo $ring_spacing_um -voltage_domains CORE
  add_pdn_stripe -grid $name -layer Metal5 -width $macro_strap_width_um \
    -pitch $macro_strap_pitch_um -offset $offset -starts_with POWER
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}
foreach {name offset} $own_grids {
  puts [format "pdn: %s facing north, first VDD strap %.2f um from its south edge" $name $offset]
  macro_grid macro_MX_$name [list $name] MX $offset
}
set north_cells {RM_IHPSG13_.*}
if {$own_grids != {}} {
  set north_cells {}
  foreach name $macro_masters { if {[lsearch $own_grids $name] < 0} { lappend north_cells $name } }
}
macro_grid macro_R0 {RM_IHPSG13_.*} R0 $macro_strap_offset_um
if {$north_cells != {}} { macro_grid macro_MX $north_cells MX $macro_strap_offset_um }

pdngen
global_connect

# Supply pads
# pdngen joins a ring to the pads on the west and east sides only, and to
# every pad's rails, so each core supply pad gets its own link. The link runs
# from the pad's own rail to its net's ring: on TopMetal2 where it may cross
# the other ring or an opposite strap on TopMetal1, on TopMetal1 where it
# must pass under the other ring on TopMetal2. It is cut back from shapes of
# the other net on its own layer. Its TopMetal2 over the pad becomes the
# net's pin, where the supply enters, so that every supply pin lies on the
# same top layer.
proc box_of {inst pin layer {near ""}} {
  set best ""
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] != $layer} continue
      set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      if {$near != "" && ![$rect overlaps $near]} continue
      if {$best == "" || [$rect area] > [$best area]} { set best $rect }
    }
  }
  return $best
}

proc shapes_on {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == $layer} { lappend found $box }
    }
  }
  return $found
}

# TopVia2 arrays after the kit's via rule: 0.9 um cuts at a 1.96 um pitch
proc via_array {name width height} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set cut [dbu 0.9]
  set pitch [dbu 1.96]
  set margin [dbu 0.6]
  set columns [expr {max(1, ($width - 2 * $margin - $cut) / $pitch + 1)}]
  set rows [expr {max(1, ($height - 2 * $margin - $cut) / $pitch + 1)}]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing [expr {$pitch - $cut}]
  $params setYCutSpacing [expr {$pitch - $cut}]
  $params setXBottomEnclosure [dbu 0.5]
  $params setYBottomEnclosure [dbu 0.5]
  $params setXTopEnclosure [dbu 0.55]
  $params setYTopEnclosure [dbu 0.55]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

# Parts of a box that stay clear of every keep-out
proc clear_parts {box keepouts} {
  lassign $box x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout a0 b0 a1 b1
    if {$a1 <= $x0 || $a0 >= $x1 || $b1 <= $y0 || $b0 >= $y1} continue
    set parts {}
    if {$a0 > $x0} { lappend parts [list $x0 $y0 $a0 $y1] }
    if {$a1 < $x1} { lappend parts [list $a1 $y0 $x1 $y1] }
    set middle [list [expr {max($x0, $a0)}] [expr {min($x1, $a1)}]]
    if {$b0 > $y0} { lappend parts [list [lindex $middle 0] $y0 [lindex $middle 1] $b0] }
    if {$b1 < $y1} { lappend parts [list [lindex $middle 0] $b1 [lindex $middle 1] $y1] }
    return [concat {*}[lmap part $parts { clear_parts $part $keepouts }]]
  }
  return [list $box]
}

# TopVia2 arrays of both supplies, each grown by the cut spacing
proc top_via_keepouts {} {
  set block [ord::get_db_block]
  set spacing [[[$block getTech] findLayer TopVia2] getSpacing]
  set keepouts {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via == "NULL"} { set via [$box getTechVia] }
        if {[[$via getTopLayer] getName] != "TopMetal2"} continue
        lappend keepouts [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
          [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
  return $keepouts
}

# A link's via array is split around the grid's own arrays, such as pdngen's
# where a strap crosses the ring, because two arrays on different cut grids
# overlap and break the cut spacing.
proc place_via {swire name x0 y0 x1 y1} {
  global via_keepouts
  set block [ord::get_db_block]
  set spacing [[[$block getTech] findLayer TopVia2] getSpacing]
  set grid [[$block getTech] getManufacturingGrid]
  set index 0
  foreach part [clear_parts [list $x0 $y0 $x1 $y1] $via_keepouts] {
    lassign $part x0 y0 x1 y1
    if {$x1 - $x0 < [dbu 2.1] || $y1 - $y0 < [dbu 2.1]} continue
    set via [via_array $name$index [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set x [expr {($x0 + $x1) / (2 * $grid) * $grid}]
    set y [expr {($y0 + $y1) / (2 * $grid) * $grid}]
    set box [odb::dbSBox_create $swire $via $x $y STRIPE]
    lappend via_keepouts [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
    incr index
  }
}

proc link_supply_pad {inst net_name} {
  global core tech
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name == "VDD" ? "VSS" : "VDD"}]]
  set pin [string tolower $net_name]
  set rail [box_of $inst $pin TopMetal1]
  if {$rail == ""} { error "no TopMetal1 rail of $pin in [$inst getName]" }
  # A VDD pad has TopMetal2 of its own on the rail, joined to it by its own
  # cuts and lying inside its TopMetal2 obstruction. The link starts on that
  # metal and puts no cuts of its own there.
  set pad_metal [box_of $inst $pin TopMetal2 $rail]
  if {$pad_metal != ""} { set rail $pad_metal }
  set pad [$inst getBBox]
  set vertical [expr {[$pad dy] > [$pad dx]}]

  # The ring segment of the pad's side
  set ring ""
  foreach layer {TopMetal1 TopMetal2} {
    foreach box [shapes_on $net $layer] {
      if {[$box getWireShapeType] != "RING"} continue
      if {$vertical && [$box dx] > [$box dy] && [$box xMin] <= [$pad xMin] && [$box xMax] >= [$pad xMax]} {
        if {([$box yMax] < [$core yMin]) == ([$pad yMax] < [$core yMin])} { set ring $box }
      }
      if {!$vertical && [$box dy] > [$box dx] && [$box yMin] <= [$pad yMin] && [$box yMax] >= [$pad yMax]} {
        if {([$box xMax] < [$core xMin]) == ([$pad xMax] < [$core xMin])} { set ring $box }
      }
    }
  }
  if {$ring == ""} { error "no ring of $net_name beside [$inst getName]" }
  set ring_layer [[$ring getTechLayer] getName]

  # Link across the gap, between the ends of the rail and of the ring
  set inset [dbu 7.5]
  if {$vertical} {
    set across [list [expr {[$pad xMin] + $inset}] [expr {[$pad xMax] - $inset}]]
    set along [lsort -integer [list [$rail yMin] [$rail yMax] [$ring yMin] [$ring yMax]]]
  } else {
    set across [list [expr {[$pad yMin] + $inset}] [expr {[$pad yMax] - $inset}]]
    set along [lsort -integer [list [$rail xMin] [$rail xMax] [$ring xMin] [$ring xMax]]]
  }
  set along [list [lindex $along 0] [lindex $along end]]

  # The other ring lies between rail and ring when the pad's ring is the inner one
  set crossing 0
  foreach box [shapes_on $other $ring_layer] {
    if {[$box getWireShapeType] != "RING"} continue
    set low [expr {$vertical ? [$box yMin] : [$box xMin]}]
    set high [expr {$vertical ? [$box yMax] : [$box xMax]}]
    if {$low > [lindex $along 0] && $high < [lindex $along 1]} { set crossing 1 }
  }
  set layer [expr {$crossing && $ring_layer == "TopMetal2" ? "TopMetal1" : "TopMetal2"}]

  # Pieces clear of the shapes on the link's layer: the other net's, and the
  # link's own net's other than its ring, since a strip beside a strap of its
  # own net closer than the wide-line space is a spacing error as well
  set clearance [dbu 5.0]
  set pieces [list $across]
  set obstacles [shapes_on $other $layer]
  foreach box [shapes_on $net $layer] {
    if {[$box getWireShapeType] != "RING"} { lappend obstacles $box }
  }
  foreach box $obstacles {
    set low [expr {$vertical ? [$box xMin] : [$box yMin]}]
    set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
    set start [expr {$vertical ? [$box yMin] : [$box xMin]}]
    set end [expr {$vertical ? [$box yMax] : [$box xMax]}]
    if {$end <= [lindex $along 0] || $start >= [lindex $along 1]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$high + $clearance <= $a || $low - $clearance >= $b} { lappend kept $piece; continue }
      if {$low - $clearance > $a} { lappend kept [list $a [expr {$low - $clearance}]] }
      if {$high + $clearance < $b} { lappend kept [list [expr {$high + $clearance}] $b] }
    }
    set pieces $kept
  }

  # No piece wider than the kit's 30 um limit for metal without slits: wider
  # pieces become strips of at most 24 um, 5 um apart, the TopMetal2 space
  # of wide lines. Strip widths keep to a 0.01 um grid, so that edges and
  # centre lines stay on the manufacturing grid.
  set strip_max [dbu 24.0]
  set strip_gap [dbu 5.0]
  set strip_grid [dbu 0.01]
  set strips {}
  foreach piece $pieces {
    lassign $piece a b
    set count [expr {int(ceil(double($b - $a + $strip_gap) / ($strip_max + $strip_gap)))}]
    set width [expr {($b - $a - ($count - 1) * $strip_gap) / $count / $strip_grid * $strip_grid}]
    for {set i 0} {$i < $count} {incr i} {
      set low [expr {$a + $i * ($width + $strip_gap)}]
      lappend strips [list $low [expr {$i == $count - 1 ? $b : $low + $width}]]
    }
  }
  set pieces $strips

  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [lindex [$net getBTerms] 0]
  set index 0
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a < [dbu 5.0]} continue
    if {$vertical} {
      set link [list $a [lindex $along 0] $b [lindex $along 1]]
      set over_rail [list $a [$rail yMin] $b [$rail yMax]]
      set over_ring [list $a [$ring yMin] $b [$ring yMax]]
      set over_pad [list $a [tcl::mathfunc::max [lindex $along 0] [$pad yMin]] $b [tcl::mathfunc::min [lindex $along 1] [$pad yMax]]]
    } else {
      set link [list [lindex $along 0] $a [lindex $along 1] $b]
      set over_rail [list [$rail xMin] $a [$rail xMax] $b]
      set over_ring [list [$ring xMin] $a [$ring xMax] $b]
      set over_pad [list [tcl::mathfunc::max [lindex $along 0] [$pad xMin]] $a [tcl::mathfunc::min [lindex $along 1] [$pad xMax]] $b]
    }
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$link STRIPE
    set name "[$inst getName]_link$index"
    if {$layer != $ring_layer} { place_via $swire ${name}_ring {*}$over_ring }
    if {$layer == "TopMetal1"} {
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] {*}$over_rail STRIPE
      set over_pad $over_rail
    }
    if {$pad_metal == ""} { place_via $swire ${name}_rail {*}$over_rail }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer TopMetal2] {*}$over_pad
    $bpin setPlacementStatus FIRM
    incr index
  }
  if {$index == 0} { error "no room for a supply link at [$inst getName]" }
}

set via_keepouts [top_via_keepouts]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { link_supply_pad $inst VDD }
    sg13g2_IOPadVss { link_supply_pad $inst VSS }
  }
}

foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
source $flow_dir/rail_gaps.tcl

write_db $results/pdn.odb
write_def $results/pdn.def
