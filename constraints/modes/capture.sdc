# Scan capture mode, whatever the grade: the grade's file sets core_period,
# command_period and crossing_bound and then reads this one
source [file join [file dirname [info script]] .. common.sdc]
source [file join [file dirname [info script]] .. ports.sdc]

# Test pins
# Capture runs with the resets straight from rst_n and the scan muxes on their
# functional inputs.
set_case_analysis 1 [get_ports test_mode]
# One capture pulse with scan_en low between shifts.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no flop takes SCD, which the kit's scan flops check all
# the same. Shift mode times those checks.
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
# Memory self-test is off during scan.
set_case_analysis 0 [get_ports mbist_en]
# The resets follow rst_n here too, and the tester holds it high from the
# load to the unload so that the captured state survives.
set_case_analysis 1 [get_ports rst_n]

# Scan outputs
# test_mode keeps the chains on rsp_data[7:0] through capture as well, so the
# two chains that do not shift on clk are timed on their own clocks there.
set_output_delay -clock cmd_clk -max 4.0 [get_ports {rsp_data[6]}]
set_output_delay -clock cmd_clk -min 0.0 [get_ports {rsp_data[6]}]
# The tester strobes the scan outputs only while it shifts, and shift mode
# times this path from the last flop of chain 6, at the command pads, at the
# shift rate. cmd_clk is not forwarded, so at the capture rate its tree, the
# flop and the 16 mA pad alone take more than the 4.0 ns budget leaves.
set_false_path -setup -to [get_ports {rsp_data[6]}]
set_output_delay -clock spi_clk -max 4.0 [get_ports {rsp_data[7]}]
set_output_delay -clock spi_clk -min 0.0 [get_ports {rsp_data[7]}]
