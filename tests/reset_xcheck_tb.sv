// Reset of the chip's netlist from an unknown state, in four states
`timescale 1ns/1ps
module reset_xcheck_tb;
  localparam real CORE_PERIOD = 10.0;
  localparam real COMMAND_PERIOD = 10.3;
  localparam int RESET_CYCLES = 20;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic cmd_clk = 1'b0;
  logic rst_n = 1'b1;
  wire  cmd_ready, rsp_clk, rsp_valid, rsp_first, spi_miso;
  wire  [15:0] rsp_data;

  // Functional mode, no command, SPI deselected with its clock idle low
  amasya_chip dut (
    .clk(clk), .rst_n(rst_n), .cmd_clk(cmd_clk), .cmd_valid(1'b0), .cmd_first(1'b0), .cmd_data(32'd0),
    .cmd_ready(cmd_ready), .rsp_clk(rsp_clk), .rsp_valid(rsp_valid), .rsp_first(rsp_first),
    .rsp_data(rsp_data), .spi_sclk(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso),
    .test_mode(1'b0), .scan_en(1'b0), .mbist_en(1'b0));

  // The command clock runs apart from the core clock, as from the host
  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #3.1;
    forever #(COMMAND_PERIOD / 2) cmd_clk = ~cmd_clk;
  end

  int unknown = 0;
  int stuck = 0;
  int data_unknown = 0;

  task automatic judge(string name, logic value);
    if ($isunknown(value)) begin
      if (unknown < 10)
        $display("%0.1f ns: %s is %b after reset", $realtime, name, value);
      unknown++;
    end
  endtask

  initial begin
    bit started_unknown;

    // A few cycles from power-up before the reset, so the start is seen to be unknown
    repeat (4) @(posedge clk);
    started_unknown = $isunknown({cmd_ready, rsp_valid, rsp_first});
    $display("before reset: cmd_ready %b, rsp_valid %b, rsp_first %b", cmd_ready, rsp_valid, rsp_first);
    #(0.3 * CORE_PERIOD) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.3 * CORE_PERIOD) rst_n = 1'b1;

    // Sample each output in the middle of both halves of every core cycle
    repeat (CHECK_CYCLES) begin
      @(posedge clk);
      #(0.25 * CORE_PERIOD);
      judge("cmd_ready", cmd_ready);
      judge("rsp_valid", rsp_valid);
      judge("rsp_first", rsp_first);
      judge("spi_miso", spi_miso);
      judge("rsp_clk", rsp_clk);
      if (rsp_clk !== 1'b1)
        stuck++;
      data_unknown += $isunknown(rsp_data);
      #(0.5 * CORE_PERIOD);
      judge("rsp_clk", rsp_clk);
      if (rsp_clk !== 1'b0)
        stuck++;
    end

    if (data_unknown)
      $display("note: rsp_data unknown in %0d of %0d cycles", data_unknown, CHECK_CYCLES);
    $display("after reset: cmd_ready %b, rsp_valid %b, rsp_first %b, spi_miso %b", cmd_ready, rsp_valid,
             rsp_first, spi_miso);
    if (stuck)
      $display("rsp_clk did not follow clk in %0d half cycles", stuck);
    if (!started_unknown)
      $display("the control outputs were known before any reset, so the run did not start from X");
    $display("RESET XCHECK %s: %0d unknown samples of control outputs in %0d core cycles after rst_n rose",
             unknown || stuck || !started_unknown ? "FAIL" : "PASS", unknown, CHECK_CYCLES);
    $finish;
  end
endmodule
