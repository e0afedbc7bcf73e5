# Floorplan of amasya_chip: L-shaped core, pad ring and macros

source [file join [file dirname [info script]] settings.tcl]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/floorplan"}]
file mkdir $results
set_thread_count $threads

proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc microns {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# Libraries and netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -power -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$}
add_global_connection -net VSS -ground -pin_pattern {^(VSS|vss|VSS!)$}
add_global_connection -net IOVDD -power -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}
global_connect

# Netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set physical 0
    foreach pattern $physical_cells { if {[string match $pattern [$master getName]]} { set physical 1 } }
    if {!$physical} { set cell_area [expr {$cell_area + $area}] }
  }
}
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isCore] && ![string match sg13g2_sdf* [$master getName]]} { incr flops }
}
set scan_area [expr {$cell_area + $scan_growth_um2 * $flops}]
set l_area [expr {($scan_area + $macro_area) / $core_utilization}]
puts [format "floorplan: cells %.0f um2 and %d flops, %.0f um2 after scan, macros %.0f um2, L %.0f um2" \
  $cell_area $flops $scan_area $macro_area $l_area]

# Macros by master, told apart by their wrapper
proc macros_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
  }
  return $found
}
proc macro_of {macros unit} {
  foreach inst $macros { if {[regexp "(^|\[./\])${unit}(\[./\]|$)" [$inst getName]]} { return $inst } }
  error "no macro in $unit"
}
set tables [macros_of $table_master]
set gathers [macros_of $gather_masters]
set contexts [macros_of $context_masters]
if {[llength $tables] != 4 || [llength $gathers] != 4 || [llength $contexts] != 1} {
  error "expected 4 tables, 4 gather banks and 1 context memory"
}
set table_width [microns [[[lindex $tables 0] getMaster] getWidth]]
set table_height [microns [[[lindex $tables 0] getMaster] getHeight]]
set gather_width [microns [[[lindex $gathers 0] getMaster] getWidth]]
set gather_height [microns [[[lindex $gathers 0] getMaster] getHeight]]
set context_height [microns [[[lindex $contexts 0] getMaster] getHeight]]
foreach lib [[ord::get_db] getLibs] { if {[$lib findSite $site] != "NULL"} { set core_site [$lib findSite $site] } }
set row_height [microns [$core_site getHeight]]
set site_width [microns [$core_site getWidth]]

# Table column, from the south edge of the core
set spare_height [expr {$spare_rows * $row_height}]
set table0_y [snap_up [expr {$spare_height + $pinless_halo_um}] $row_height]
set table1_y [snap_up [expr {$table0_y + $table_height + $engine_channel_um}] $row_height]
set spare_gap_y [snap_up [expr {$table1_y + $table_height + $pinless_halo_um}] $row_height]
set table2_y [snap_up [expr {$spare_gap_y + $spare_height + $pinless_halo_um}] $row_height]
set table3_y [snap_up [expr {$table2_y + $table_height + $engine_channel_um}] $row_height]
set column_top [expr {$table3_y + $table_height + $pinless_halo_um}]
set channel_a [expr {($table0_y + $table_height + $table1_y) / 2.0}]
set channel_b [expr {($table2_y + $table_height + $table3_y) / 2.0}]

# Gather pairs around merge channels level with the engine channels
set gather0_y [snap_down [expr {$channel_a - $merge_channel_um / 2 - $gather_height}] $row_height]
set gather1_y [snap_up [expr {$channel_a + $merge_channel_um / 2}] $row_height]
set gather2_y [snap_down [expr {$channel_b - $merge_channel_um / 2 - $gather_height}] $row_height]
set gather3_y [snap_up [expr {$channel_b + $merge_channel_um / 2}] $row_height]

# Length of a row of pads, with a gap beside each supply pad
proc pad_gap {left right} {
  global supply_pad_gap_um
  expr {[regexp {_(vdd|vss|iovdd|iovss)_} "${left}_ ${right}_"] ? $supply_pad_gap_um : 0.0}
}
proc pad_group_length {pads} {
  global pad_width_um
  set length [expr {[llength $pads] * $pad_width_um}]
  for {set i 1} {$i < [llength $pads]} {incr i} {
    set length [expr {$length + [pad_gap [lindex $pads [expr {$i - 1}]] [lindex $pads $i]]}]
  }
  return $length
}

# Core height: the upper gather pair and its halo stay below the notch line,
# the response pads fit the east side below it, the command pads fit the
# west side, and the north arm holds the column, the parser and the context
# memory. The width then gives the L its area.
set height_gathers [expr {($gather3_y + $gather_height + $pinless_halo_um) / (1.0 - $notch_fraction)}]
set height_east [expr {([pad_group_length $pads_east] + $pad_width_um / 2 - $core_gap_um) / (1.0 - $notch_fraction)}]
set height_west [expr {[pad_group_length $pads_west] + $pad_width_um - 2 * $core_gap_um}]
set height_arm [expr {$column_top + $parser_band_um + $context_height}]
set core_height [snap_up [tcl::mathfunc::max $height_gathers $height_east $height_west $height_arm] $row_height]
set core_width [snap_up [expr {$l_area / ((1.0 - $notch_fraction * $notch_fraction) * $core_height)}] $site_width]
# A grade that keeps an earlier die takes its core box as given, which must
# hold what the height rules above ask for
if {[llength $given_core_um] == 2} {
  if {[lindex $given_core_um 1] < $core_height} {
    error "the given core height [lindex $given_core_um 1] um is less than the $core_height um that the floorplan needs"
  }
  puts [format "floorplan: core given as %.2f x %.2f um, against %.2f x %.2f um from the starting area" \
    {*}$given_core_um $core_width $core_height]
  lassign $given_core_um core_width core_height
}
set notch_x [snap_up [expr {(1.0 - $notch_fraction) * $core_width}] $site_width]
set notch_y [snap_up [expr {(1.0 - $notch_fraction) * $core_height}] $row_height]
puts [format "floorplan: height by gathers %.0f, east pads %.0f, west pads %.0f, north arm %.0f um" \
  $height_gathers $height_east $height_west $height_arm]

# West strip, column and east region
set column_x [snap_up $west_strip_um $site_width]
set gather_x [snap_up [expr {$column_x + $table_width + 2 * $pinless_halo_um}] $site_width]
set east_strip [expr {$core_width - $gather_x - $gather_width}]
set context_y [snap_down [expr {$core_height - $context_height}] $row_height]
if {$east_strip < $east_strip_um} { error "east strip of $east_strip um is narrower than $east_strip_um um" }
if {$column_x + $table_width + $pinless_halo_um > $notch_x} { error "the column reaches the notch" }
if {$column_x + $table_width / 2 > $core_width / 2} { error "the column is east of centre" }
puts [format "floorplan: core %.2f x %.2f um, notch from (%.2f, %.2f), east strip %.2f um" \
  $core_width $core_height $notch_x $notch_y $east_strip]

# Die and L-shaped core
set pad_offset [expr {$seal_ring_um + $bond_pad_um}]
set pad_inner [expr {$pad_offset + $pad_depth_um}]
set margin_x [snap_up [expr {$pad_inner + $core_gap_um}] $site_width]
set margin_y [snap_up [expr {$pad_inner + $core_gap_um}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xn [expr {$x0 + $notch_x}]
set yn [expr {$y0 + $notch_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]

# Tracks
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# Notch
# The notch holds fill only, so it is closed to cells and to every routing
# layer. The routing blockage runs on to a micron short of the pad rows, which
# lie on whole microns, so that the core ring stops at the notch too.
create_blockage -region [list $xn $yn $x1 $y1]
set notch_reach [expr {$pad_inner + 1.0}]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] != "ROUTING"} continue
  odb::dbObstruction_create $block $layer [dbu $xn] [dbu $yn] \
    [dbu [expr {$die_width - $notch_reach}]] [dbu [expr {$die_height - $notch_reach}]]
}

# Pad ring
make_fake_io_site -name PadSite -width 1 -height $pad_depth_um
make_fake_io_site -name PadCornerSite -width $pad_depth_um -height $pad_depth_um
make_io_sites -horizontal_site PadSite -vertical_site PadSite -corner_site PadCornerSite -offset $pad_offset

# Places pads in order between two positions along a row, spread evenly
proc place_pad_group {row from to pads} {
  global pad_width_um
  set spread [expr {($to - $from - [pad_group_length $pads]) / ([llength $pads] + 1)}]
  if {$spread < 0} { error "$row: [llength $pads] pads do not fit between $from and $to um" }
  set position [expr {$from + $spread}]
  set previous ""
  foreach pad $pads {
    if {$previous != ""} { set position [expr {$position + $pad_width_um + $spread + [pad_gap $previous $pad]}] }
    place_pad -row $row -location [expr {floor($position)}] $pad
    set previous $pad
  }
}
set east_notch_length [expr {[pad_group_length $pads_east_notch] + $pad_width_um}]
place_pad_group IO_WEST $pad_inner [expr {$die_height - $pad_inner}] $pads_west
if {$pads_north_middle eq ""} {
  place_pad_group IO_NORTH $pad_inner $xn $pads_north
} else {
  place_pad_group IO_NORTH $pad_inner [expr {$die_width / 2}] $pads_north
  place_pad_group IO_NORTH [expr {$die_width / 2}] $xn $pads_north_middle
}
place_pad_group IO_NORTH $xn [expr {$die_width - $pad_inner}] $pads_north_notch
place_pad_group IO_EAST $pad_inner $yn $pads_east
place_pad_group IO_EAST $yn [expr {$yn + $east_notch_length}] $pads_east_notch
place_pad_group IO_SOUTH $pad_inner [expr {$die_width - $pad_inner}] $pads_south
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} { place_io_fill -row $row {*}$pad_fillers }
connect_by_abutment
global_connect
set io_pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend io_pads [$inst getName] }
}
set bond_pad_height [microns [[[ord::get_db] findMaster $bond_pad_cell] getHeight]]
set bond_pad_gap [expr {[info exists bond_pad_gap_um] ? $bond_pad_gap_um : 0.0}]
place_bondpad -bond $bond_pad_cell -offset [list [expr {($pad_width_um - $bond_pad_um) / 2}] \
  [expr {-$bond_pad_height - $bond_pad_gap}]] $io_pads
remove_io_rows

# Bond pad joins
# place_bondpad connects a bond pad, and makes its net's terminal over it,
# only where the bond pad overlaps its pad cell's pin. A bond pad set out
# from its pad cell stays the kit's own cell, so the connection and the
# terminal are made here, and the terminal's pin also fills the gap on every
# metal of the bond pad's pin. Without Metal2, extraction takes the join for
# metal that reaches no pin. With it, the router's own check merges each
# join's Metal2 with the 70 um pins beside it and reports it over the
# technology LEF's 30 um maximum width, a rule that the kit's deck lacks.
proc pin_at {inst layer box} {
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer} continue
        set rect [odb::new_Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        if {[$rect intersects $box]} { return $iterm }
      }
    }
  }
  error "[$inst getName] has no pin on $layer at its bond pad"
}
if {$bond_pad_gap > 0} {
  set tech [$block getTech]
  set bond_layers {}
  foreach mpin [[[[ord::get_db] findMaster $bond_pad_cell] findMTerm pad] getMPins] {
    foreach shape [$mpin getGeometry] { lappend bond_layers [[$shape getTechLayer] getName] }
  }
  set bond_layers [lsort -unique $bond_layers]
  set top_layer [lindex $bond_layers 0]
  foreach layer $bond_layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} { set top_layer $layer }
  }
  foreach name $io_pads {
    set pad [$block findInst $name]
    set bond [$block findInst IO_BOND_$name]
    set bond_box [$bond getBBox]
    set pad_box [$pad getBBox]
    if {[$bond_box yMax] <= [$pad_box yMin]} {
      set bridge [list [$bond_box xMin] [$bond_box yMax] [$bond_box xMax] [$pad_box yMin]]
    } elseif {[$bond_box yMin] >= [$pad_box yMax]} {
      set bridge [list [$bond_box xMin] [$pad_box yMax] [$bond_box xMax] [$bond_box yMin]]
    } elseif {[$bond_box xMax] <= [$pad_box xMin]} {
      set bridge [list [$bond_box xMax] [$bond_box yMin] [$pad_box xMin] [$bond_box yMax]]
    } else {
      set bridge [list [$pad_box xMax] [$bond_box yMin] [$bond_box xMin] [$bond_box yMax]]
    }
    lassign $bridge bx0 by0 bx1 by1
    if {min($bx1 - $bx0, $by1 - $by0) != [dbu $bond_pad_gap]} {
      error "the bond pad of $name is not $bond_pad_gap um out from its pad cell"
    }
    set pad_pins [lsort -unique [lmap layer $bond_layers { pin_at $pad $layer [odb::new_Rect {*}$bridge] }]]
    if {[llength $pad_pins] != 1} { error "$name meets its bond pad with more than one pin" }
    set pad_pin [lindex $pad_pins 0]
    set net [$pad_pin getNet]
    set bond_pin [$bond findITerm pad]
    $bond_pin connect $net

    $net setSpecial
    $pad_pin setSpecial
    $bond_pin setSpecial
    set terminal [lindex [$net getBTerms] 0]
    if {$terminal eq ""} {
      set terminal [odb::dbBTerm_create $net [$net getName]]
      $terminal setIoType INPUT
      $terminal setSigType [$net getSigType]
    }
    $terminal setSpecial
    set pin [odb::dbBPin_create $terminal]
    odb::dbBox_create $pin [$tech findLayer $top_layer] \
      [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]
    foreach layer $bond_layers { odb::dbBox_create $pin [$tech findLayer $layer] {*}$bridge }
    $pin setPlacementStatus FIRM
  }
  puts [format "floorplan: %d bond pads %.2f um out from their pad cells, joined on %s, terminals on %s" \
    [llength $io_pads] $bond_pad_gap [join $bond_layers {, }] $top_layer]
}

# Macros
# Every macro lies flat: R0 has its pins on the south edge, MX on the north.
# Halos are given in the macro's own frame, whose south edge holds the pins.
proc place_memory {inst x y orientation} {
  global x0 y0 pinless_halo_um pin_halo_um
  place_macro -macro_name [$inst getName] -location [list [expr {$x0 + $x}] [expr {$y0 + $y}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set pinless [dbu $pinless_halo_um]
  odb::dbBox_create $inst $pinless [dbu $pin_halo_um] $pinless $pinless
}
place_memory [macro_of $tables u_table0] $column_x $table0_y MX
place_memory [macro_of $tables u_table1] $column_x $table1_y R0
place_memory [macro_of $tables u_table2] $column_x $table2_y MX
place_memory [macro_of $tables u_table3] $column_x $table3_y R0
place_memory [macro_of $gathers u_gather0] $gather_x $gather0_y MX
place_memory [macro_of $gathers u_gather1] $gather_x $gather1_y R0
place_memory [macro_of $gathers u_gather2] $gather_x $gather2_y MX
place_memory [macro_of $gathers u_gather3] $gather_x $gather3_y R0
place_memory [lindex $contexts 0] $column_x $context_y R0
cut_rows

# Rows along the notch line
# The Metal1 rail on the notch line lies half inside the notch's routing
# blockage, so pdngen drops it east of the notch's west edge, and a row
# below it there would have one rail only. Such a row ends at that edge.
set site_step [$core_site getWidth]
proc cut_row {row x_end reason} {
  global block core_site site_step
  set box [$row getBBox]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {max(0, ([dbu $x_end] - [$box xMin]) / $site_step)}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $core_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_step
  }
  puts [format "floorplan: %s cut from x %.2f to %.2f um %s" $name \
    [microns [expr {[$box xMin] + $sites * $site_step}]] [microns [$box xMax]] $reason]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] != [dbu $yn] || [$box xMax] <= [dbu $xn]} continue
  cut_row $row $xn "along the notch line"
}

# Global routing leaves the cells of its grid along the notch's edges without
# tracks across them, so the rows stop short of the notch by a strip.
if {$notch_keepout_um > 0} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $yn] && [$box xMax] > [dbu [expr {$xn - $notch_keepout_um}]]} {
      cut_row $row [expr {$xn - $notch_keepout_um}] "beside the notch"
    } elseif {[$box yMax] > [dbu [expr {$yn - $notch_keepout_um}]] && [$box yMax] <= [dbu $yn] \
        && [$box xMax] > [dbu $xn]} {
      cut_row $row $xn "below the notch"
    }
  }
}

# Spare rows
# The strips below T0 and between T1 and T2 keep their rows for spare sets.
# Soft blockages keep global placement out of them, and legalization lets
# the spare sets in.
set column_x0 [expr {$x0 + $column_x}]
set column_x1 [expr {$column_x0 + $table_width}]
create_blockage -soft -region [list $column_x0 $y0 $column_x1 [expr {$y0 + $spare_height}]]
create_blockage -soft -region [list $column_x0 [expr {$y0 + $spare_gap_y}] \
  $column_x1 [expr {$y0 + $spare_gap_y + $spare_height}]]

write_db $results/floorplan.odb
write_def $results/floorplan.def
