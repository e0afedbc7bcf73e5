# Table read into its read-data register, func mode, one corner of a sign-off run

set report $::env(REPORT)
source [file join [file dirname [info script]] signoff_session.tcl]

set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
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
