# Metal-only ECO, second stage: the touched nets routed around all others
#
# The router would move neighbouring wires and clock trunks if it could, so
# in this scratch session every other net becomes a special net, its wires
# and vias fixed shapes. Only the touched nets are routed, on the layers
# below the grid's Metal5, and their wires are taken back into the edited
# layout by the next step.

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set eco_layers $::env(ECO_LAYERS)
set_thread_count $threads

read_db $results/1_edited.odb
set block [ord::get_db_block]
set channel [open $results/touched_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] { dict set touched $name 1 }
close $channel

# Every other routed net as fixed shapes
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held_wires [list]
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_wires $swire
}
puts "eco_route: [llength $held_wires] nets held as $held_shapes fixed shapes, [dict size $touched] nets to route"

# The touched nets
set_routing_layers -signal $eco_layers
global_route -congestion_report_file $results/eco_congestion.rpt -verbose
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
set markers 0
set report [open $results/eco_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} { incr markers }
}
close $report
puts "eco_route: $markers violations in the router's check"
puts "eco_route: [check_antennas -report_file $results/eco_antenna.rpt] antenna violations"
# Only the touched nets' wires leave this session: the held shapes include the
# router's odd-sized patches, which a DEF can't hold as special wires.
foreach swire $held_wires {
  set net [$swire getNet]
  odb::dbSWire_destroy $swire
  $net clearSpecial
}
write_def $results/2_scratch.def
