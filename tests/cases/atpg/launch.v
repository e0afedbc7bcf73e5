// ATPG case: transition launch sources, a read-data flop behind a macro output, logic fed by a
// forced input only, a path from cmd_clk to clk, and a cmd_clk flop whose reset is a clk flop
// outside test mode
module RM_IHPSG13_1P_TEST_2x1 (A_ADDR, A_DOUT);
  input A_ADDR;
  output A_DOUT;
endmodule

module atpg_launch (clk, cmd_clk, rst_n, test_mode, mbist_en, scan_en, cmd_valid, cmd_data, rsp_data);
  input clk, cmd_clk, rst_n, test_mode, mbist_en, scan_en, cmd_valid;
  input [1:0] cmd_data;
  output [1:0] rsp_data;

  sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn pad_cmd_clk (.pad(cmd_clk), .p2c(cmd_clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_core));
  sg13g2_IOPadIn pad_mbist_en (.pad(mbist_en), .p2c(mbist_core));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_core));
  sg13g2_IOPadIn pad_cmd_valid (.pad(cmd_valid), .p2c(valid_core));
  sg13g2_IOPadIn pad_cmd_data_0 (.pad(cmd_data[0]), .p2c(scan_in_0));
  sg13g2_IOPadIn pad_cmd_data_1 (.pad(cmd_data[1]), .p2c(scan_in_1));
  sg13g2_IOPadOut16mA pad_rsp_data_0 (.c2p(scan_out_0), .pad(rsp_data[0]));
  sg13g2_IOPadOut16mA pad_rsp_data_1 (.c2p(scan_out_1), .pad(rsp_data[1]));

  // resets: rst_n in test mode, the reset flop's output outside it
  sg13g2_buf_1 reset_buffer (.A(rst_core), .X(reset_n));
  sg13g2_mux2_1 reset_test_mux (.A0(reset_q), .A1(rst_core), .S(test_core), .X(command_reset_n));

  // chain 0 on clk
  sg13g2_sdfrbpq_1 address_reg (.CLK(clk_core), .RESET_B(reset_n), .SCD(scan_in_0), .SCE(scan_core), .D(valid_n), .Q(address));
  sg13g2_sdfrbpq_1 read_data (.CLK(clk_core), .RESET_B(reset_n), .SCD(address), .SCE(scan_core), .D(memory_out), .Q(read_q));
  sg13g2_sdfrbpq_1 reset_reg (.CLK(clk_core), .RESET_B(reset_n), .SCD(read_q), .SCE(scan_core), .D(address), .Q(reset_q));
  sg13g2_sdfrbpq_1 result (.CLK(clk_core), .RESET_B(reset_n), .SCD(reset_q), .SCE(scan_core), .D(sum), .Q(result_q));
  sg13g2_mux2_1 scan_out_mux_0 (.A0(read_q), .A1(result_q), .S(test_core), .X(scan_out_0));

  // the memory and its read data
  sg13g2_inv_1 address_inverter (.A(address), .Y(address_n));
  RM_IHPSG13_1P_TEST_2x1 memory (.A_ADDR(address_n), .A_DOUT(memory_out));
  sg13g2_xor2_1 read_xor (.A(read_q), .B(address), .X(read_sum));

  // fed by a forced input only
  sg13g2_inv_1 valid_inverter (.A(valid_core), .Y(valid_n));

  // from cmd_clk into clk
  sg13g2_xor2_1 cross_xor (.A(read_sum), .B(command_q), .X(sum));

  // chain 1 on cmd_clk
  sg13g2_sdfrbpq_1 command_reg (.CLK(cmd_clk_core), .RESET_B(command_reset_n), .SCD(scan_in_1), .SCE(scan_core), .D(valid_core), .Q(command_q));
  sg13g2_sdfrbpq_1 command_copy (.CLK(cmd_clk_core), .RESET_B(reset_n), .SCD(command_q), .SCE(scan_core), .D(command_q), .Q(copy_q));
  sg13g2_mux2_1 scan_out_mux_1 (.A0(command_q), .A1(copy_q), .S(test_core), .X(scan_out_1));
endmodule
