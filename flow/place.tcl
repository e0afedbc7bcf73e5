# Placement of amasya_chip: global, scan stitching, global again, repair, detailed

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set grid_database [expr {[info exists ::env(PDN)] ? $::env(PDN) : "build/pdn/pdn.odb"}]
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/place"}]
file mkdir $results
set_thread_count $threads

proc save_stage {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# Design with its grid
read_db $grid_database
foreach library $liberty_files {
  read_liberty $library
}
read_sdc $constraints_dir/func.sdc
source $platform/setRC.tcl

# Scan flops in place of the functional ones
# The swap is a plain database edit, which the grid does not disturb (only the
# tool's own scan replacement fails once a grid is built), so it runs here on
# the gridded floorplan. The new cells need their supplies connected.
source $flow_dir/scan_swap.tcl
global_connect

# Utilization after scan replacement, before any buffer, over the L: the core's
# box less the notch, which is its one hard placement blockage
set block [ord::get_db_block]
set dbu_area [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu_area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set l_area [expr {[$core dx] * double([$core dy]) / $dbu_area}]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [[$blockage getBBox] getBox]
    set l_area [expr {$l_area - [$box dx] * double([$box dy]) / $dbu_area}]
  }
}
puts [format "place: cells %.0f um2, macros %.0f um2, L %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $l_area [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]

# First global placement
set density 0.6
global_placement -timing_driven -density $density
save_stage 1_global

# Scan chains
set scan_chain_file $results/scan_chains.txt
source $flow_dir/scan_stitch.tcl
global_connect
save_stage 2_stitch

# Global placement with the chains
global_placement -incremental -timing_driven -density $density
save_stage 3_global

# Slew, capacitance and fanout, which also buffers scan_en and test_mode
estimate_parasitics -placement
repair_design
save_stage 4_repair

# Legal placement
detailed_placement
improve_placement
check_placement -verbose
save_stage 5_detail
write_def $results/amasya_placed.def

# Netlist without the pad ring's corners, fillers and bond pads, which carry no logic
write_verilog -remove_cells [concat $pad_fillers sg13g2_Corner $bond_pad_cell] $results/amasya_placed.v

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $results/paths.txt
