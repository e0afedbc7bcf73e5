// ATPG case: a clock gate on clk, a second domain on cmd_clk behind an inverter pair and a
// static cross-domain input
module atpg_gated (clk, cmd_clk, rst_n, test_mode, mbist_en, scan_en, cmd_valid, cmd_data, rsp_data);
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

  // clocks and reset
  sg13g2_slgcp_1 clock_gate (.GATE(enable), .SCE(scan_core), .CLK(clk_core), .GCLK(gated_clk));
  sg13g2_inv_1 cmd_clock_inverter_1 (.A(cmd_clk_core), .Y(cmd_clk_n));
  sg13g2_inv_1 cmd_clock_inverter_2 (.A(cmd_clk_n), .Y(cmd_leaf));
  sg13g2_buf_1 reset_buffer (.A(rst_core), .X(reset_n));

  // chain 0 on clk: the enable flop, then two gated flops
  sg13g2_sdfrbpq_1 enable_reg (.CLK(clk_core), .RESET_B(reset_n), .SCD(scan_in_0), .SCE(scan_core), .D(valid_core), .Q(enable));
  sg13g2_sdfrbpq_1 count_0 (.CLK(gated_clk), .RESET_B(reset_n), .SCD(enable), .SCE(scan_core), .D(count_0_n), .Q(count_0_q));
  sg13g2_sdfrbpq_1 count_1 (.CLK(gated_clk), .RESET_B(reset_n), .SCD(count_0_q), .SCE(scan_core), .D(cross), .Q(count_1_q));
  sg13g2_mux2_1 scan_out_mux_0 (.A0(count_0_q), .A1(count_1_q), .S(test_core), .X(scan_out_0));
  sg13g2_inv_1 count_inverter (.A(count_0_q), .Y(count_0_n));
  sg13g2_xor2_1 cross_xor (.A(count_0_q), .B(command_1), .X(cross));

  // chain 1 on cmd_clk
  sg13g2_sdfrbpq_1 command_0 (.CLK(cmd_leaf), .RESET_B(reset_n), .SCD(scan_in_1), .SCE(scan_core), .D(valid_core), .Q(command_0));
  sg13g2_sdfrbpq_1 command_1_reg (.CLK(cmd_leaf), .RESET_B(reset_n), .SCD(command_0), .SCE(scan_core), .D(command_0), .Q(command_1));
  sg13g2_sdfrbpq_1 command_2 (.CLK(cmd_leaf), .RESET_B(reset_n), .SCD(command_1), .SCE(scan_core), .D(command_1), .Q(command_2_q));
  sg13g2_sdfrbpq_1 command_3 (.CLK(cmd_leaf), .RESET_B(reset_n), .SCD(command_2_q), .SCE(scan_core), .D(valid_core), .Q(command_3_q));
  sg13g2_mux2_1 scan_out_mux_1 (.A0(command_0), .A1(command_3_q), .S(test_core), .X(scan_out_1));
endmodule
