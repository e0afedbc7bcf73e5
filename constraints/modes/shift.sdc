# Scan shift mode, whatever the grade: the grade's file sets core_period,
# command_period and crossing_bound and then reads this one
source [file join [file dirname [info script]] .. common.sdc]

# Test pins
# Shift holds test_mode high for the whole pattern load.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# With scan_en high every flop takes SCD, but the kit's scan flops check D
# whatever SCE holds, so the D checks are disabled here. They would hold the
# scan inputs cmd_data[5:0], which also feed the cmd_clk input registers, to
# the crossing bound instead of their 16 ns budget.
set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbpq_*]
# Memory self-test is off during scan.
set_case_analysis 0 [get_ports mbist_en]
# Every asynchronous reset follows rst_n in test mode, so the tester holds it
# high while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# Scan inputs, chains 0 to 5 on clk, 6 on cmd_clk and 7 on spi_clk
set_input_delay -clock clk -max 16.0 [get_ports {cmd_data[0] cmd_data[1] cmd_data[2] cmd_data[3] cmd_data[4] cmd_data[5]}]
set_input_delay -clock clk -min 0.0 [get_ports {cmd_data[0] cmd_data[1] cmd_data[2] cmd_data[3] cmd_data[4] cmd_data[5]}]
set_input_delay -clock cmd_clk -max 16.0 [get_ports {cmd_data[6]}]
set_input_delay -clock cmd_clk -min 0.0 [get_ports {cmd_data[6]}]
set_input_delay -clock spi_clk -max 16.0 [get_ports {cmd_data[7]}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {cmd_data[7]}]

# Scan outputs
set_output_delay -clock clk -max 16.0 [get_ports {rsp_data[0] rsp_data[1] rsp_data[2] rsp_data[3] rsp_data[4] rsp_data[5]}]
set_output_delay -clock clk -min 0.0 [get_ports {rsp_data[0] rsp_data[1] rsp_data[2] rsp_data[3] rsp_data[4] rsp_data[5]}]
set_output_delay -clock cmd_clk -max 16.0 [get_ports {rsp_data[6]}]
set_output_delay -clock cmd_clk -min 0.0 [get_ports {rsp_data[6]}]
set_output_delay -clock spi_clk -max 16.0 [get_ports {rsp_data[7]}]
set_output_delay -clock spi_clk -min 0.0 [get_ports {rsp_data[7]}]

# Other command and response pins at the shift rate
set command_pins {cmd_valid cmd_first}
for {set bit 8} {$bit < 32} {incr bit} { lappend command_pins "cmd_data\[$bit\]" }
set_input_delay -clock cmd_clk -max 16.0 [get_ports $command_pins]
set_input_delay -clock cmd_clk -min 0.0 [get_ports $command_pins]
set response_pins {rsp_valid rsp_first}
for {set bit 8} {$bit < 16} {incr bit} { lappend response_pins "rsp_data\[$bit\]" }
set_output_delay -clock rsp_clk -max 16.0 [get_ports $response_pins]
set_output_delay -clock rsp_clk -min 0.0 [get_ports $response_pins]
