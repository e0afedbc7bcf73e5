// Amasya-SCP chip: pad ring and core
module amasya_chip #(
  parameter int TAGS = 64
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cmd_clk,
  input  wire        cmd_valid,
  input  wire        cmd_first,
  input  wire [31:0] cmd_data,
  output wire        cmd_ready,
  output wire        rsp_clk,
  output wire        rsp_valid,
  output wire        rsp_first,
  output wire [15:0] rsp_data,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        mbist_en
);

  wire        cmd_clk_pad;
  wire        cmd_valid_pad;
  wire        cmd_first_pad;
  wire [31:0] cmd_data_pad;
  wire        clk_pad;
  wire        rst_n_pad;
  wire        spi_sclk_pad;
  wire        spi_cs_n_pad;
  wire        spi_mosi_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;
  wire        mbist_en_pad;

  wire        clk_in;
  wire        rst_n_in;
  wire        cmd_clk_in;
  wire        cmd_valid_in;
  wire        cmd_first_in;
  wire [31:0] cmd_data_in;
  wire        cmd_ready_out;
  wire        rsp_clk_out;
  wire        rsp_valid_out;
  wire        rsp_first_out;
  wire [15:0] rsp_data_out;
  wire        spi_sclk_in;
  wire        spi_cs_n_in;
  wire        spi_mosi_in;
  wire        spi_miso_out;
  wire        test_mode_in;
  wire        scan_en_in;
  wire        mbist_en_in;

  // Input pins reach the pads' inout pins through plain nets, because a
  // simulator may refuse an input port on an inout pin. Synthesis merges them.
  assign cmd_clk_pad = cmd_clk;
  assign cmd_valid_pad = cmd_valid;
  assign cmd_first_pad = cmd_first;
  assign cmd_data_pad = cmd_data;
  assign clk_pad = clk;
  assign rst_n_pad = rst_n;
  assign spi_sclk_pad = spi_sclk;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;
  assign mbist_en_pad = mbist_en;

  // Every pad is kept, so a pin whose signal the core leaves unread still gets
  // its pad and is reported rather than removed. The supply pins of the pads
  // are left out, because the cells' timing views have none, and the layout
  // connects them.

  // Command port
  (* keep *) sg13g2_IOPadIn pad_cmd_clk (.pad(cmd_clk_pad), .p2c(cmd_clk_in));
  (* keep *) sg13g2_IOPadIn pad_cmd_valid (.pad(cmd_valid_pad), .p2c(cmd_valid_in));
  (* keep *) sg13g2_IOPadIn pad_cmd_first (.pad(cmd_first_pad), .p2c(cmd_first_in));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_0 (.pad(cmd_data_pad[0]), .p2c(cmd_data_in[0]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_1 (.pad(cmd_data_pad[1]), .p2c(cmd_data_in[1]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_2 (.pad(cmd_data_pad[2]), .p2c(cmd_data_in[2]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_3 (.pad(cmd_data_pad[3]), .p2c(cmd_data_in[3]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_4 (.pad(cmd_data_pad[4]), .p2c(cmd_data_in[4]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_5 (.pad(cmd_data_pad[5]), .p2c(cmd_data_in[5]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_6 (.pad(cmd_data_pad[6]), .p2c(cmd_data_in[6]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_7 (.pad(cmd_data_pad[7]), .p2c(cmd_data_in[7]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_8 (.pad(cmd_data_pad[8]), .p2c(cmd_data_in[8]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_9 (.pad(cmd_data_pad[9]), .p2c(cmd_data_in[9]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_10 (.pad(cmd_data_pad[10]), .p2c(cmd_data_in[10]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_11 (.pad(cmd_data_pad[11]), .p2c(cmd_data_in[11]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_12 (.pad(cmd_data_pad[12]), .p2c(cmd_data_in[12]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_13 (.pad(cmd_data_pad[13]), .p2c(cmd_data_in[13]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_14 (.pad(cmd_data_pad[14]), .p2c(cmd_data_in[14]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_15 (.pad(cmd_data_pad[15]), .p2c(cmd_data_in[15]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_16 (.pad(cmd_data_pad[16]), .p2c(cmd_data_in[16]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_17 (.pad(cmd_data_pad[17]), .p2c(cmd_data_in[17]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_18 (.pad(cmd_data_pad[18]), .p2c(cmd_data_in[18]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_19 (.pad(cmd_data_pad[19]), .p2c(cmd_data_in[19]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_20 (.pad(cmd_data_pad[20]), .p2c(cmd_data_in[20]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_21 (.pad(cmd_data_pad[21]), .p2c(cmd_data_in[21]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_22 (.pad(cmd_data_pad[22]), .p2c(cmd_data_in[22]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_23 (.pad(cmd_data_pad[23]), .p2c(cmd_data_in[23]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_24 (.pad(cmd_data_pad[24]), .p2c(cmd_data_in[24]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_25 (.pad(cmd_data_pad[25]), .p2c(cmd_data_in[25]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_26 (.pad(cmd_data_pad[26]), .p2c(cmd_data_in[26]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_27 (.pad(cmd_data_pad[27]), .p2c(cmd_data_in[27]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_28 (.pad(cmd_data_pad[28]), .p2c(cmd_data_in[28]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_29 (.pad(cmd_data_pad[29]), .p2c(cmd_data_in[29]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_30 (.pad(cmd_data_pad[30]), .p2c(cmd_data_in[30]));
  (* keep *) sg13g2_IOPadIn pad_cmd_data_31 (.pad(cmd_data_pad[31]), .p2c(cmd_data_in[31]));
  (* keep *) sg13g2_IOPadOut16mA pad_cmd_ready (.pad(cmd_ready), .c2p(cmd_ready_out));

  // Response port
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_clk (.pad(rsp_clk), .c2p(rsp_clk_out));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_valid (.pad(rsp_valid), .c2p(rsp_valid_out));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_first (.pad(rsp_first), .c2p(rsp_first_out));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_0 (.pad(rsp_data[0]), .c2p(rsp_data_out[0]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_1 (.pad(rsp_data[1]), .c2p(rsp_data_out[1]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_2 (.pad(rsp_data[2]), .c2p(rsp_data_out[2]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_3 (.pad(rsp_data[3]), .c2p(rsp_data_out[3]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_4 (.pad(rsp_data[4]), .c2p(rsp_data_out[4]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_5 (.pad(rsp_data[5]), .c2p(rsp_data_out[5]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_6 (.pad(rsp_data[6]), .c2p(rsp_data_out[6]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_7 (.pad(rsp_data[7]), .c2p(rsp_data_out[7]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_8 (.pad(rsp_data[8]), .c2p(rsp_data_out[8]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_9 (.pad(rsp_data[9]), .c2p(rsp_data_out[9]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_10 (.pad(rsp_data[10]), .c2p(rsp_data_out[10]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_11 (.pad(rsp_data[11]), .c2p(rsp_data_out[11]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_12 (.pad(rsp_data[12]), .c2p(rsp_data_out[12]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_13 (.pad(rsp_data[13]), .c2p(rsp_data_out[13]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_14 (.pad(rsp_data[14]), .c2p(rsp_data_out[14]));
  (* keep *) sg13g2_IOPadOut16mA pad_rsp_data_15 (.pad(rsp_data[15]), .c2p(rsp_data_out[15]));

  // Clock, reset, SPI and test
  (* keep *) sg13g2_IOPadIn pad_clk (.pad(clk_pad), .p2c(clk_in));
  (* keep *) sg13g2_IOPadIn pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn pad_spi_sclk (.pad(spi_sclk_pad), .p2c(spi_sclk_in));
  (* keep *) sg13g2_IOPadIn pad_spi_cs_n (.pad(spi_cs_n_pad), .p2c(spi_cs_n_in));
  (* keep *) sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi_pad), .p2c(spi_mosi_in));
  (* keep *) sg13g2_IOPadOut16mA pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));
  (* keep *) sg13g2_IOPadIn pad_test_mode (.pad(test_mode_pad), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadIn pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadIn pad_mbist_en (.pad(mbist_en_pad), .p2c(mbist_en_in));

  // Supplies
  (* keep *) sg13g2_IOPadVdd pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_5 ();
  (* keep *) sg13g2_IOPadVss pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss pad_vss_5 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_3 ();

  // Core
  amasya_core #(
    .TAGS (TAGS)
  ) u_core (
    .clk       (clk_in),
    .rst_n     (rst_n_in),
    .cmd_clk   (cmd_clk_in),
    .cmd_valid (cmd_valid_in),
    .cmd_first (cmd_first_in),
    .cmd_data  (cmd_data_in),
    .cmd_ready (cmd_ready_out),
    .rsp_clk   (rsp_clk_out),
    .rsp_valid (rsp_valid_out),
    .rsp_first (rsp_first_out),
    .rsp_data  (rsp_data_out),
    .spi_sclk  (spi_sclk_in),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out),
    .test_mode (test_mode_in),
    .scan_en   (scan_en_in),
    .mbist_en  (mbist_en_in)
  );

endmodule
