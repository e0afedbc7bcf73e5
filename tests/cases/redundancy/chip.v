// Small chip for the redundancy proofs: six flops in two chains on clk, one
// behind a clock gate, one chain on cmd_clk, a flop outside the chains and a
// memory whose output is unknown
module amasya_chip (clk, cmd_clk, spi_sclk, test_mode, mbist_en, scan_en, rst_n, cmd_data, rsp_data);
 input clk;
 input cmd_clk;
 input spi_sclk;
 input test_mode;
 input mbist_en;
 input scan_en;
 input rst_n;
 input [3:0] cmd_data;
 output [3:0] rsp_data;

 wire clk_core;
 wire cmd_clk_core;
 wire spi_sclk_core;
 wire clk_buffered;
 wire clk_inverted;
 wire clk_leaf;
 wire clk_gated;
 wire test_core;
 wire scan_core;
 wire reset_core;
 wire reset_b;
 wire data_0;
 wire data_1;
 wire q0;
 wire q0_n;
 wire q1;
 wire q2;
 wire zero;
 wire d0;
 wire d1;
 wire d2;
 wire enable;
 wire functional;
 wire out_0;
 wire out_1;
 wire tie_high;
 wire sram_enable;
 wire clk_spare;
 wire spare_data;
 wire spare_q;
 wire sram_dout_0;
 wire data_2;
 wire data_3;
 wire cmd_clk_leaf;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire d4;
 wire d5;
 wire d6;
 wire d7;
 wire sticky;
 wire held;
 wire out_2;
 wire out_3;

 sg13g2_IOPadIn pad_clk (.p2c(clk_core), .pad(clk));
 sg13g2_IOPadIn pad_cmd_clk (.p2c(cmd_clk_core), .pad(cmd_clk));
 sg13g2_IOPadIn pad_spi_sclk (.p2c(spi_sclk_core), .pad(spi_sclk));
 sg13g2_IOPadIn pad_test_mode (.p2c(test_core), .pad(test_mode));
 sg13g2_IOPadIn pad_scan_en (.p2c(scan_core), .pad(scan_en));
 sg13g2_IOPadIn pad_rst_n (.p2c(reset_core), .pad(rst_n));
 sg13g2_IOPadIn pad_cmd_data_0 (.p2c(data_0), .pad(cmd_data[0]));
 sg13g2_IOPadIn pad_cmd_data_1 (.p2c(data_1), .pad(cmd_data[1]));
 sg13g2_IOPadOut16mA pad_rsp_data_0 (.c2p(out_0), .pad(rsp_data[0]));
 sg13g2_IOPadOut16mA pad_rsp_data_1 (.c2p(out_1), .pad(rsp_data[1]));
 sg13g2_IOPadIn pad_cmd_data_2 (.p2c(data_2), .pad(cmd_data[2]));
 sg13g2_IOPadIn pad_cmd_data_3 (.p2c(data_3), .pad(cmd_data[3]));
 sg13g2_IOPadOut16mA pad_rsp_data_2 (.c2p(out_2), .pad(rsp_data[2]));
 sg13g2_IOPadOut16mA pad_rsp_data_3 (.c2p(out_3), .pad(rsp_data[3]));

 sg13g2_buf_4 clkbuf_root (.A(clk_core), .X(clk_buffered));
 sg13g2_inv_4 clkbuf_inverted (.A(clk_buffered), .Y(clk_inverted));
 sg13g2_inv_4 clkbuf_leaf (.A(clk_inverted), .Y(clk_leaf));
 sg13g2_slgcp_1 clock_gate (.GATE(enable), .SCE(scan_core), .CLK(clk_leaf), .GCLK(clk_gated));
 sg13g2_tiehi tie_reset (.L_HI(tie_high));
 sg13g2_mux2_1 reset_mux (.A0(tie_high), .A1(reset_core), .S(test_core), .X(reset_b));

 sg13g2_sdfrbpq_1 flop_0 (.Q(q0), .CLK(clk_leaf), .RESET_B(reset_b), .SCD(data_0), .D(d0), .SCE(scan_core));
 sg13g2_sdfrbpq_1 flop_1 (.Q(q1), .CLK(clk_leaf), .RESET_B(reset_b), .SCD(q0), .D(d1), .SCE(scan_core));
 sg13g2_sdfrbpq_1 flop_2 (.Q(q2), .CLK(clk_gated), .RESET_B(reset_b), .SCD(q1), .D(d2), .SCE(scan_core));
 sg13g2_buf_4 clkbuf_spare (.A(clk_leaf), .X(clk_spare));
 sg13g2_sdfrbpq_1 spare_00_0 (.Q(spare_q), .CLK(clk_spare), .RESET_B(reset_b), .SCD(tie_high), .D(spare_data),
    .SCE(tie_high));
 sg13g2_nand2_1 spare_00_1 (.A(q0), .B(q1), .Y(spare_data));

 sg13g2_inv_1 invert_q0 (.A(q0), .Y(q0_n));
 sg13g2_and2_1 never (.A(q0), .B(q0_n), .X(zero));
 sg13g2_or2_1 merge (.A(zero), .B(q1), .X(d2));
 sg13g2_nand2_1 load (.A(data_1), .B(q2), .Y(d0));
 sg13g2_xor2_1 mix (.A(q0), .B(sram_dout_0), .X(d1));
 sg13g2_and2_1 gate_enable (.A(q0), .B(q1), .X(enable));
 sg13g2_inv_1 memory_enable (.A(q2), .Y(sram_enable));
 sg13g2_and2_1 response (.A(q1), .B(data_1), .X(functional));
 sg13g2_mux2_1 scan_out_mux_0 (.A0(functional), .A1(q2), .S(test_core), .X(out_0));
 sg13g2_buf_4 response_buffer (.A(q0), .X(out_1));

 // Launch cases: q4 can fall but never rise, the flop on cmd_clk holds in a clk
 // capture, and the forced inputs hold across both edges
 sg13g2_buf_4 cmd_clk_buffer (.A(cmd_clk_core), .X(cmd_clk_leaf));
 sg13g2_sdfrbpq_1 flop_4 (.Q(q4), .CLK(clk_leaf), .RESET_B(reset_b), .SCD(data_2), .D(d4), .SCE(scan_core));
 sg13g2_sdfrbpq_1 flop_5 (.Q(q5), .CLK(clk_leaf), .RESET_B(reset_b), .SCD(q4), .D(d5), .SCE(scan_core));
 sg13g2_sdfrbpq_1 flop_6 (.Q(q6), .CLK(clk_leaf), .RESET_B(reset_b), .SCD(q5), .D(d6), .SCE(scan_core));
 sg13g2_sdfrbpq_1 flop_7 (.Q(q7), .CLK(cmd_clk_leaf), .RESET_B(reset_b), .SCD(data_3), .D(d7), .SCE(scan_core));
 sg13g2_and2_1 sticky_and (.A(q4), .B(q5), .X(d4));
 sg13g2_buf_1 sticky_buffer (.A(q4), .X(sticky));
 sg13g2_buf_1 input_buffer (.A(data_2), .X(held));
 sg13g2_xor2_1 held_mix (.A(sticky), .B(held), .X(d5));
 sg13g2_buf_1 cross_buffer (.A(q7), .X(d6));
 sg13g2_inv_1 toggle_inverter (.A(q7), .Y(d7));
 sg13g2_buf_4 response_buffer_2 (.A(q6), .X(out_2));
 sg13g2_buf_4 response_buffer_3 (.A(q7), .X(out_3));

 RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (.A_CLK(clk_leaf), .A_MEN(sram_enable),
    .A_DOUT({sram_dout_63, sram_dout_62, sram_dout_61, sram_dout_60, sram_dout_59, sram_dout_58, sram_dout_57, sram_dout_56,
      sram_dout_55, sram_dout_54, sram_dout_53, sram_dout_52, sram_dout_51, sram_dout_50, sram_dout_49, sram_dout_48,
      sram_dout_47, sram_dout_46, sram_dout_45, sram_dout_44, sram_dout_43, sram_dout_42, sram_dout_41, sram_dout_40,
      sram_dout_39, sram_dout_38, sram_dout_37, sram_dout_36, sram_dout_35, sram_dout_34, sram_dout_33, sram_dout_32,
      sram_dout_31, sram_dout_30, sram_dout_29, sram_dout_28, sram_dout_27, sram_dout_26, sram_dout_25, sram_dout_24,
      sram_dout_23, sram_dout_22, sram_dout_21, sram_dout_20, sram_dout_19, sram_dout_18, sram_dout_17, sram_dout_16,
      sram_dout_15, sram_dout_14, sram_dout_13, sram_dout_12, sram_dout_11, sram_dout_10, sram_dout_9, sram_dout_8,
      sram_dout_7, sram_dout_6, sram_dout_5, sram_dout_4, sram_dout_3, sram_dout_2, sram_dout_1, sram_dout_0}));
endmodule
