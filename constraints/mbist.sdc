# Memory self-test mode
set core_period 10.0
set command_period 10.0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] ports.sdc]

# Test pins
# The self-test runs with the functional resets and clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan is idle during the self-test.
set_case_analysis 0 [get_ports scan_en]
# mbist_en is set before rst_n rises and held for the whole test.
set_case_analysis 1 [get_ports mbist_en]
