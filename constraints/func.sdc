# Functional mode
set core_period 10.0
set command_period 10.0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] ports.sdc]

# Test pins
# test_mode is low in functional use. Holding it here keeps the scan-out muxes
# and the reset bypasses out of the functional paths.
set_case_analysis 0 [get_ports test_mode]
# scan_en and mbist_en are static, low here, and left free so that the scan
# shift paths and the self-test logic are timed and repaired with the rest.
# One core period bounds them.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_en mbist_en}]
# Static pins need no hold check.
set_false_path -hold -from [get_ports {scan_en mbist_en}]
