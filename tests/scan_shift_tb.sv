// Shift of a random pattern through every scan chain of the chip's netlist
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;

  logic        clock = 1'b0;
  logic [31:0] cmd_data = '0;
  wire  [15:0] rsp_data;
  wire         cmd_ready, rsp_clk, rsp_valid, rsp_first, spi_miso;

  // Shift mode, every clock at 25 MHz in phase, SPI deselected
  amasya_chip dut (
    .clk(clock), .rst_n(1'b1), .cmd_clk(clock), .cmd_valid(1'b0), .cmd_first(1'b0),
    .cmd_data(cmd_data), .cmd_ready(cmd_ready), .rsp_clk(rsp_clk), .rsp_valid(rsp_valid),
    .rsp_first(rsp_first), .rsp_data(rsp_data), .spi_sclk(clock), .spi_cs_n(1'b1),
    .spi_mosi(1'b0), .spi_miso(spi_miso), .test_mode(1'b1), .scan_en(1'b1), .mbist_en(1'b0));

  int lengths[CHAINS];
  bit sent[CHAINS][];
  bit seen[CHAINS][];

  // The edges after which the pattern comes out whole, or 0 for none
  function automatic int lag_of(int chain, int cycles);
    bit same;
    for (int lag = 1; lag <= cycles - MARGIN + 1; lag++) begin
      same = 1'b1;
      for (int count = lag; count <= cycles && same; count++)
        same = seen[chain][count] == sent[chain][count - lag];
      if (same)
        return lag;
    end
    return 0;
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + MARGIN;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles + 1];
    end

    // Bit k is set up with the clock low and taken by edge k + 1, so after
    // edge e a chain of length L shows bit e - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        cmd_data[chain] = sent[chain][cycle];
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle + 1] = rsp_data[chain];
      #1.0 clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      lag = lag_of(chain, cycles);
      if (lag == lengths[chain])
        $display("chain %0d: %0d flops, pattern out after %0d edges", chain, lengths[chain], lag);
      else begin
        failed++;
        $display("chain %0d: %0d flops, pattern %s", chain, lengths[chain],
                 lag == 0 ? "never came out whole" : $sformatf("out after %0d edges", lag));
      end
    end
    $display("SCAN SHIFT %s: %0d of %0d chains, %0d edges at %0.0f ns", failed ? "FAIL" : "PASS",
             CHAINS - failed, CHAINS, cycles, PERIOD);
    $finish;
  end
endmodule
