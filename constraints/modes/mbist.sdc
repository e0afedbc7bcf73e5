# Memory self-test mode, whatever the grade: the grade's file sets core_period,
# command_period and crossing_bound and then reads this one
source [file join [file dirname [info script]] .. common.sdc]
source [file join [file dirname [info script]] .. ports.sdc]

# Test pins
# The self-test runs with the functional resets and clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan is idle during the self-test.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no flop takes SCD, which the kit's scan flops check all
# the same. Shift mode times those checks.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
# mbist_en is set before rst_n rises and held for the whole test.
set_case_analysis 1 [get_ports mbist_en]
