# Table read into its read-data register, func mode, one corner of a sign-off run

set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
set report $::env(REPORT)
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

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The session's worst setup slack, to hold against sign-off's
set out [open $report w]
with_output_to_variable worst { report_worst_slack -max -digits 4 }
puts $out [string trim $worst]

# Worst path of each table
foreach table {u_table0 u_table1 u_table2 u_table3} {
  set memory [get_cells u_core.$table.u_sram]
  if {[llength $memory] != 1} { error "table_read_path: no memory u_core.$table.u_sram" }
  set paths [find_timing_paths -from $memory -path_delay max]
  if {[llength $paths] == 0} { error "table_read_path: no timed path from $table" }
  puts $out [format "table %s endpoint %s slack %.4f" $table \
    [get_full_name [get_property [lindex $paths 0] endpoint]] [get_property [lindex $paths 0] slack]]
}
close $out
report_checks -from [get_cells u_core.u_table*.u_sram] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 4 >> $report
