# Routing of amasya_chip: global route and repair, decap, detailed route, antennas, fill

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/stage_procs.tcl
set tree [expr {[info exists ::env(TREE)] ? $::env(TREE) : "build/cts/amasya_cts.odb"}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/route"}]
file mkdir $results
set_thread_count $threads

# Design with its clock trees at both corners
load_layout $tree
set ::clock_tree_built 1
read_mode func

# Global route, which stops on any overflow
# The adjustments keep room for the detailed router. With 0.65 on Metal2 and
# 0.5 on Metal3 the first route overflowed by 1,293 tracks, nearly all on
# Metal2 in the gap between the table column and the gather banks, where
# only Metal2 and Metal4 run north to south; 0.25 on both leaves none.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_report_file $results/congestion.rpt -verbose
write_db $results/1_global.odb

# Repair at global route
estimate_parasitics -global_routing
repair_design
repair_modes -global_routing
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/congestion.rpt

# Antennas on the global routes
repair_antennas $diode_cell
detailed_placement
check_placement -verbose
global_connect
global_route -congestion_report_file $results/congestion.rpt
estimate_parasitics -global_routing
report_scenes "route: global route"
write_db $results/2_repair.odb

# Decap, before detailed routing, so that the router sees it
source $flow_dir/decap.tcl

# Detailed route, then antennas again with a new detailed route
detailed_route -output_drc $results/drc.rpt -verbose 1
set antennas [check_antennas -report_file $results/antenna.rpt]
puts "route: $antennas antenna violations after the first detailed route"
if {$antennas > 0} {
  repair_antennas $diode_cell
  detailed_placement
  global_connect
  detailed_route -output_drc $results/drc.rpt -verbose 1
  set antennas [check_antennas -report_file $results/antenna.rpt]
  puts "route: $antennas antenna violations after the second detailed route"
}

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# Results, before extraction, which drops the router's patches
write_db $results/amasya_routed.odb
write_def $results/amasya_routed.def
write_verilog -remove_cells [concat $pad_fillers sg13g2_Corner $bond_pad_cell $fill_cells $decap_cells] \
  $results/amasya_routed.v

# Reports
set markers 0
set supply_markers 0
set report [open $results/drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "*violation type*" $line]} { incr markers }
  if {[regexp {^\s*srcs:} $line] && ![regexp {net:(?!VDD\M|VSS\M)} $line]} { incr supply_markers }
}
close $report
puts "route: $markers violations in the router's check, $supply_markers of them on supply wires alone"
puts "route: [check_antennas] antenna violations"
report_design_area
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/amasya_routed.spef
read_spef $results/amasya_routed.spef
report_scenes "route: extracted"
report_tns
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $results/paths_max.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $results/paths_min.txt
