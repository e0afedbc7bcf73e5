# Timing session on a sign-off run's routed layout and parasitics at one corner

set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
# Constraints of the grade: constraints for 100 MHz, constraints/grade_2_1 for 120 MHz
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]

# Libraries as sign-off reads them at this corner
set memory_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
set pad_libraries {
  slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C.lib
  typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C.lib
  fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C.lib
}
read_liberty $kit/sg13g2_io/lib/[dict get $pad_libraries $corner]
# Every memory of the 64-tag and the 128-tag chips: a view that no instance uses is only read
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
                RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}

# Routed layout and its extracted parasitics
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
set header [open $spef]
while {[gets $header line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $header
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
