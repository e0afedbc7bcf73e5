# Layout settings of amasya_chip, by stage

set design amasya_chip
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/amasya_chip.v"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
# Constraints of the grade: constraints for 100 MHz, constraints/grade_2_1 for 120 MHz
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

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
set fast_liberty_files [list \
  $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
# Memory views come from the kit's SRAM folder. The platform's copies of the
# single-port views state max_capacitance 6.4e-14 on the read data in pF
# units, a limit that no wire meets, so placement buffered every read-data
# pin. The kit's own views state 0.064 pF and are otherwise the same.
foreach memory {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
} {
  lappend cell_lefs $sram_views/lef/$memory.lef
  lappend liberty_files $sram_views/lib/${memory}_slow_1p08V_125C.lib
  lappend fast_liberty_files $sram_views/lib/${memory}_fast_1p32V_m55C.lib
}

# Cells that the tree and the repairs must not use: pads, physical cells,
# latches, clock gates and tri-state drivers
set dont_use_cells {
  sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2
}

# Floorplan: core
set site CoreSite
set core_utilization 0.52
# Width and height of the core box, when a grade keeps an earlier die; empty
# where the box follows from the cell area at core_utilization
set given_core_um {}
set notch_fraction 0.30
set notch_keepout_um 0.0
set scan_growth_um2 15.0
set physical_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

# Floorplan: pad ring
# From the die edge: seal ring, bond pads, then the pad cells, then the gap
# to the core that holds the core ring.
set seal_ring_um 70.0
set bond_pad_um 70.0
set bond_pad_cell bondpad_70x70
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
# A second group between the die's middle and the notch, which keeps the
# first group in the west half when it is given
set pads_north_middle {}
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

# Clock tree
# Leaves drive 8 pins at most, the fanout limit of the cell library. The
# memories' clock pins are built 1 ns early, because their hold times at the
# slow corner are 0.8 to 1.2 ns.
set clock_cluster_size 8
set memory_clock_lead_ns 1.0
# Memories with a lead of their own: instance pattern, lead
set memory_clock_leads {}
# rsp_clk leaves its pad on a rising edge that is 0.6 ns slower than the
# falling edge of a data pad at the fast corner, so the forwarded clock taps
# the tree ahead of the response registers. The lead is given at the slow
# corner, where the tree is built, and comes to about 0.7 ns at the fast one.
set forwarded_clock_lead_ns 1.9
set hold_margin_ns 0.1
set setup_margin_ns 0.2

# Scan
# A chain's last flop drives its scan-out multiplexer straight, or through
# this buffer placed beside it, which repair may not resize.
set scan_out_buffer ""
# Each chain ends at the flop of its clock nearest its scan-out pad
set scan_out_nearest_flop 0

# Spare sets
# The reach sets the number of sets, and the count the size of each: a set
# takes the first cells of this list.
set spare_set {
  sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2
  sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1
  sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_inv_2
}
# The count is set above the specification's 1.5% of the instances, for the
# tree and repair buffers that come later.
set spare_fraction 0.017
set spare_share_limit 0.015
set spare_reach_um 250.0
# Blocks that get sets within a shorter reach, and that reach
set spare_dense_modules {}
set spare_dense_reach_um 125.0
set spare_tie_cell sg13g2_tielo

# Decap, in every placement region
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_fraction 0.05

# Routing
set layer_adjustments {Metal2 0.25 Metal3 0.25 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Revision 2.0 at 128 tags: what differs from the 64-tag layout
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
  source [file join [file dirname [info script]] settings_$::env(LAYOUT_VARIANT).tcl]
}
