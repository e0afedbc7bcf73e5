// ATPG case: one chain of three flops on clk, a test macro and the usual untestable structures
module RM_IHPSG13_1P_TEST_2x1 (A_ADDR, A_DOUT);
  input A_ADDR;
  output A_DOUT;
endmodule

module atpg_basic (clk, rst_n, test_mode, mbist_en, scan_en, cmd_valid, cmd_data, rsp_data, rsp_valid);
  input clk, rst_n, test_mode, mbist_en, scan_en, cmd_valid;
  input [1:0] cmd_data;
  output [0:0] rsp_data;
  output rsp_valid;

  sg13g2_IOPadIn pad_clk (.pad(clk), .p2c(clk_core));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_core));
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_core));
  sg13g2_IOPadIn pad_mbist_en (.pad(mbist_en), .p2c(mbist_core));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_core));
  sg13g2_IOPadIn pad_cmd_valid (.pad(cmd_valid), .p2c(valid_core));
  sg13g2_IOPadIn pad_cmd_data_0 (.pad(cmd_data[0]), .p2c(scan_in));
  sg13g2_IOPadIn pad_cmd_data_1 (.pad(cmd_data[1]), .p2c(data_in));
  sg13g2_IOPadOut16mA pad_rsp_data_0 (.c2p(scan_out), .pad(rsp_data[0]));
  sg13g2_IOPadOut16mA pad_rsp_valid (.c2p(valid_out), .pad(rsp_valid));

  // clock and test-mode reset
  sg13g2_buf_1 clock_buffer (.A(clk_core), .X(clk_leaf));
  sg13g2_mux2_1 reset_test_mux (.A0(valid_core), .A1(rst_core), .S(test_core), .X(reset_n));

  // chain 0
  sg13g2_sdfrbpq_1 first (.CLK(clk_leaf), .RESET_B(reset_n), .SCD(scan_in), .SCE(scan_core), .D(and_out), .Q(q0));
  sg13g2_sdfrbpq_1 middle (.CLK(clk_leaf), .RESET_B(reset_n), .SCD(q0), .SCE(scan_core), .D(or_out), .Q(q1));
  sg13g2_sdfrbpq_1 last (.CLK(clk_leaf), .RESET_B(reset_n), .SCD(q1), .SCE(scan_core), .D(nand_out), .Q(q2));
  sg13g2_mux2_1 scan_out_mux_0 (.A0(q1), .A1(q2), .S(test_core), .X(scan_out));

  // detected
  sg13g2_and2_1 data_gate (.A(data_in), .B(q2), .X(and_out));

  // redundant: q0 & !q0
  sg13g2_inv_1 q0_inverter (.A(q0), .Y(q0_n));
  sg13g2_and2_1 redundant (.A(q0), .B(q0_n), .X(zero));
  sg13g2_or2_1 merge (.A(zero), .B(q2), .X(or_out));

  // tied
  sg13g2_tiehi tie (.L_HI(one));
  sg13g2_nand2_1 tied_gate (.A(q1), .B(one), .Y(nand_out));

  // behind the macro, and unknown from its output
  sg13g2_inv_1 behind (.A(q2), .Y(address));
  RM_IHPSG13_1P_TEST_2x1 memory (.A_ADDR(address), .A_DOUT(memory_out));
  sg13g2_and2_1 unknown (.A(memory_out), .B(q0), .X(valid_out));
endmodule
