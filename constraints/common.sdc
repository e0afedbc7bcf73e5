# Clocks, pads and crossings of every mode

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cmd_clk -period $command_period [get_ports cmd_clk]
create_clock -name spi_clk -period 40.0 [get_ports spi_sclk]
create_generated_clock -name rsp_clk -source [get_ports clk] -divide_by 1 [get_ports rsp_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# SPI port
set_input_delay -clock spi_clk -max 16.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_clk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# Chip reset
# rst_n is asynchronous to every clock and is released through a synchronizer
# in each domain, so the pin gets a bound of one core period instead of a budget.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# The reset synchronizers make hold at the pin meaningless.
set_false_path -hold -from [get_ports rst_n]

# Command ready
# cmd_ready is an asynchronous level that the host synchronizes, so it is
# bounded from its cmd_clk flop to the pin instead of given an output delay.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports cmd_ready]
# The host's synchronizer makes hold at the pin meaningless.
set_false_path -hold -to [get_ports cmd_ready]

# Command FIFO
# The Gray write pointer enters clk through two-flop synchronizers and the FIFO
# words are read only after it arrives, so one core period bounds both.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cmd_clk] -to [get_clocks clk]
# cmd_clk and clk are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks cmd_clk] -to [get_clocks clk]
# The Gray read pointer and the command-port reset enter cmd_clk through
# synchronizers, bounded by one period like the write side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cmd_clk]
# clk and cmd_clk are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cmd_clk]

# SPI registers
# The request toggle enters clk through a synchronizer and the frame's address
# and data are held until the access is done, so one core period bounds them.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks clk]
# spi_clk and clk are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks clk]
# The acknowledge toggle enters spi_clk through a synchronizer and the read
# data is held until the frame loads it, bounded like the request side.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_clk]
# clk and spi_clk are asynchronous, so hold between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_clk]
