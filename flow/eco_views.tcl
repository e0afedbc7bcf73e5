# Metal-only ECO, last stage: the spliced DEF read back, saved and written out

set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set results $::env(RESULTS)
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $results/amasya_eco.def
puts "eco_views: [check_antennas -report_file $results/antenna.rpt] antenna violations"

write_db $results/amasya_eco.odb
write_verilog -remove_cells [concat $pad_fillers sg13g2_Corner bondpad_70x70 $fill_cells $decap_cells] \
  $results/amasya_eco.v
