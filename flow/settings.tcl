# Layout settings of amasya_chip, by stage

set design amasya_chip
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/amasya_chip.v"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/sg13g2_io.lef \
  $platform/lef/bondpad_70x70.lef]
set liberty_files [list \
  $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
# The platform carries the single-port memories, the kit's SRAM folder the two-port ones.
foreach memory {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
} {
  set folder [expr {[file exists $platform/lef/$memory.lef] ? "$platform" : "$sram_views"}]
  lappend cell_lefs $folder/lef/$memory.lef
  lappend liberty_files $folder/lib/${memory}_slow_1p08V_125C.lib
}

# Floorplan: core
set site CoreSite
set core_utilization 0.52
set notch_fraction 0.30
set scan_growth_um2 15.0
set physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

# Floorplan: pad ring
# From the die edge: seal ring, bond pads, then the pad cells, then the gap
# to the core that holds the core ring.
set seal_ring_um 70.0
set bond_pad_um 70.0
set pad_depth_um 180.0
set pad_width_um 80.0
set core_gap_um 60.0
set supply_pad_gap_um 10.0
# Pad order on each side: south and north from west to east, west and east
# from south to north. Each segment that faces the notch has its own list.
set pads_west {}
for {set bit 0} {$bit < 10} {incr bit} { lappend pads_west pad_cmd_data_$bit }
lappend pads_west pad_cmd_valid pad_cmd_first pad_cmd_clk pad_vdd_0 pad_vss_0 pad_cmd_ready
for {set bit 10} {$bit < 20} {incr bit} { lappend pads_west pad_cmd_data_$bit }
set pads_north {}
for {set bit 20} {$bit < 26} {incr bit} { lappend pads_north pad_cmd_data_$bit }
lappend pads_north pad_vdd_1 pad_vss_1
for {set bit 26} {$bit < 32} {incr bit} { lappend pads_north pad_cmd_data_$bit }
lappend pads_north pad_iovdd_0 pad_iovss_0
set pads_north_notch {pad_iovdd_1 pad_iovss_1}
set pads_east {}
for {set bit 0} {$bit < 8} {incr bit} { lappend pads_east pad_rsp_data_$bit }
lappend pads_east pad_rsp_valid pad_rsp_clk pad_rsp_first
for {set bit 8} {$bit < 16} {incr bit} { lappend pads_east pad_rsp_data_$bit }
set pads_east_notch {pad_iovdd_2 pad_iovss_2}
set pads_south {
  pad_vdd_2 pad_vss_2 pad_test_mode pad_scan_en pad_mbist_en pad_rst_n
  pad_vdd_3 pad_vss_3 pad_spi_sclk pad_clk pad_spi_cs_n pad_vdd_4 pad_vss_4
  pad_spi_mosi pad_spi_miso pad_vdd_5 pad_vss_5 pad_iovdd_3 pad_iovss_3
}
set pad_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# Floorplan: macros
set table_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set gather_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set context_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set pinless_halo_um 40.0
set pin_halo_um 5.0
set engine_channel_um 140.0
set merge_channel_um 60.0
set spare_rows 4
set west_strip_um 170.0
set east_strip_um 100.0
set parser_band_um 100.0

# Routing layers
set signal_layers Metal2-Metal5
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width_um 0.44
set rail_stack_columns 4
set ring_width_um 20.0
set ring_spacing_um 5.0
set ring_core_offset_um 5.0
set strap_width_um 10.0
set strap_pitch_um 100.0
set strap_offset_um 20.0
set macro_strap_width_um 1.6
set macro_strap_pitch_um 40.0
set macro_strap_offset_um 12.0
