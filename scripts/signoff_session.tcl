# Timing session on a sign-off run's routed layout and parasitics at one corner

set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# Libraries as sign-off reads them at this corner
set memory_corner [string map {m40C m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty [lindex [glob $kit/sg13g2_io/lib/sg13g2_io_[lindex [split $corner _] 0]_[lindex [split $corner _] 1]_*.lib] 0]
foreach memory {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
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
