# Functional mode, whatever the grade: the grade's file sets core_period,
# command_period and crossing_bound and then reads this one
source [file join [file dirname [info script]] .. common.sdc]
source [file join [file dirname [info script]] .. ports.sdc]

# Test pins
# test_mode is low in functional use. Holding it here keeps the scan-out muxes
# and the reset bypasses out of the functional paths.
set_case_analysis 0 [get_ports test_mode]
# scan_en and mbist_en are static and low here. They are left free so that
# the paths from them are timed and repaired with the rest, and one core
# period bounds them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {scan_en mbist_en}]
# Static pins need no hold check.
set_false_path -hold -from [get_ports {scan_en mbist_en}]

# Scan data
# No flop takes SCD while scan_en is low, but the kit's scan flops check SCD
# whatever SCE holds. Those checks are disabled here and timed in shift mode.
# Left in, they would put the scan inputs on cmd_data[5:0], which reach the
# heads of chains 0 to 5, under the cmd_clk to clk crossing bound.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
