# Scan capture mode
set core_period 10.0
set command_period 10.0
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] ports.sdc]

# Test pins
# Capture runs with the resets straight from rst_n and the scan muxes on their
# functional inputs.
set_case_analysis 1 [get_ports test_mode]
# One capture pulse with scan_en low between shifts.
set_case_analysis 0 [get_ports scan_en]
# Memory self-test is off during scan.
set_case_analysis 0 [get_ports mbist_en]

# Scan outputs
# test_mode keeps the chains on rsp_data[7:0] through capture as well, so the
# two chains that do not shift on clk are timed on their own clocks there.
set_output_delay -clock cmd_clk -max 4.0 [get_ports {rsp_data[6]}]
set_output_delay -clock cmd_clk -min 0.0 [get_ports {rsp_data[6]}]
set_output_delay -clock spi_clk -max 4.0 [get_ports {rsp_data[7]}]
set_output_delay -clock spi_clk -min 0.0 [get_ports {rsp_data[7]}]
