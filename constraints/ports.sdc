# Command and response budgets at the functional rate

# Command port
set_input_delay -clock cmd_clk -max 4.5 [get_ports {cmd_valid cmd_first cmd_data[*]}]
set_input_delay -clock cmd_clk -min 0.0 [get_ports {cmd_valid cmd_first cmd_data[*]}]

# Response port
set_output_delay -clock rsp_clk -max 4.0 [get_ports {rsp_valid rsp_first rsp_data[*]}]
set_output_delay -clock rsp_clk -min 0.0 [get_ports {rsp_valid rsp_first rsp_data[*]}]
