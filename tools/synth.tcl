# Synthesis of amasya_chip at the slow corner: gatesyn tools/synth.tcl OUT_DIR TAGS THREADS RTL...
set rtl [lassign $argv out_dir tags threads]
file mkdir $out_dir
set_thread_count $threads
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Libraries, cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Cells that synthesis must not pick: pads, physical cells, clock gates and
# latches, scan flops (placed by scan insertion), tri-state and delay cells
set_dont_use {
    sg13g2_IOPad*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
    sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdf* sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# The pads drive and load every port, so layout adds no port buffers
set_layout_estimate -no_port_buffers

# Registers keep their names and polarity for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Design
read_rtl -top amasya_chip -parameter TAGS=$tags $rtl
# Functional constraints of the grade: constraints for 100 MHz, constraints/grade_2_1 for 120 MHz
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
# A grade's files read the shared mode files one folder up
read_sdc -read_dir constraints $constraints_dir/func.sdc

# Instantiated clock gates stay, the always-enabled ones too
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/amasya_chip.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 40 -group_path_count 10 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# Constraints that travel with the netlist, with the shared files inlined
proc inline_sdc {path} {
    set channel [open $path]
    set text ""
    foreach line [split [read -nonewline $channel] \n] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+( \S+)*)\]$} $line -> names]} {
            append text [inline_sdc [file join [file dirname $path] {*}$names]]
        } else {
            append text $line \n
        }
    }
    close $channel
    return $text
}
set channel [open $out_dir/amasya_chip.sdc w]
puts -nonewline $channel [inline_sdc $constraints_dir/func.sdc]
close $channel
