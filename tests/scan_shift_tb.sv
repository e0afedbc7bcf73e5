// Load, capture and unload of random patterns through every scan chain of the chip's netlist
`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam real CAPTURE_HIGH = 5.0;
  localparam int MARGIN = 64;
  localparam int FAULT_CYCLE = 100;

  logic        clock = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        mbist_en = 1'b0;
  logic        shifting = 1'b1;
  logic        strobe = 1'b0;
  logic [31:0] cmd_data = '0;
  wire  [15:0] rsp_data;
  wire         cmd_ready, rsp_clk, rsp_valid, rsp_first, spi_miso;

  // Test mode, every clock at 25 MHz in phase, SPI deselected
  amasya_chip dut (
    .clk(clock), .rst_n(rst_n), .cmd_clk(clock), .cmd_valid(1'b0), .cmd_first(1'b0),
    .cmd_data(cmd_data), .cmd_ready(cmd_ready), .rsp_clk(rsp_clk), .rsp_valid(rsp_valid),
    .rsp_first(rsp_first), .rsp_data(rsp_data), .spi_sclk(clock), .spi_cs_n(1'b1),
    .spi_mosi(1'b0), .spi_miso(spi_miso), .test_mode(test_mode), .scan_en(scan_en), .mbist_en(mbist_en));

  scan_mode_check #(.SHIFT_PERIOD(PERIOD)) u_mode_check (
    .clk(clock), .cmd_clk(clock), .spi_sclk(clock), .rst_n(rst_n), .test_mode(test_mode),
    .scan_en(scan_en), .mbist_en(mbist_en), .shifting(shifting), .strobe(strobe));

  int    lengths[CHAINS];
  bit    sent[2][CHAINS][];
  bit    seen[2][CHAINS][];
  string fault = "";

  // The edges after which the pattern comes out whole, or 0 for none
  function automatic int lag_of(int phase, int chain, int cycles);
    bit same;
    for (int lag = 1; lag <= cycles - MARGIN; lag++) begin
      same = 1'b1;
      for (int count = lag; count < cycles && same; count++)
        same = seen[phase][chain][count] == sent[phase][chain][count - lag];
      if (same)
        return lag;
    end
    return 0;
  endfunction

  task automatic sample(int phase, int cycle);
    strobe = !strobe;
    for (int chain = 0; chain < CHAINS; chain++)
      seen[phase][chain][cycle] = rsp_data[chain];
  endtask

  // Bit k is set up with the clock low and taken by edge k + 1. The strobe
  // just before that edge shows the chain after k edges, so a chain of length
  // L shows bit k - L.
  task automatic shift(int phase, int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[phase][chain][cycle] = 1'($urandom);
        cmd_data[chain] = sent[phase][chain][cycle];
      end
      #(PERIOD / 2 - 1.0);
      sample(phase, cycle);
      #0.5;
      if (phase == 0 && cycle == FAULT_CYCLE)
        case (fault)
          "test_mode": test_mode = 1'b0;
          "mbist_en": mbist_en = 1'b1;
          "rst_n": rst_n = 1'b0;
          "scan_en": scan_en = 1'b0;
          default: ;
        endcase
      #0.5 clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      {test_mode, mbist_en, rst_n, scan_en} = 4'b1011;
    end
  endtask

  // One edge of every clock with scan_en low, at the functional rate. The
  // first strobe of the unload follows it by more than a shift period.
  task automatic capture();
    shifting = 1'b0;
    scan_en = fault == "capture";
    #(PERIOD / 2) clock = 1'b1;
    #(CAPTURE_HIGH - 1.0);
    if (fault == "strobe")
      sample(1, 0);
    if (fault == "early") begin
      {shifting, scan_en} = 2'b11;
      sample(1, 0);
    end
    #1.0 clock = 1'b0;
    #(PERIOD / 2 - CAPTURE_HIGH);
    {shifting, scan_en} = 2'b11;
  endtask

  initial begin
    int longest = 0;
    int cycles;
    int failed = 0;
    void'($value$plusargs("pin_fault=%s", fault));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    cycles = longest + MARGIN;
    foreach (sent[phase, chain]) begin
      sent[phase][chain] = new[cycles];
      seen[phase][chain] = new[cycles];
    end

    shift(0, cycles);
    capture();
    shift(1, cycles);

    // The load is searched for its lag, and the unload must show its own
    // pattern after exactly the chain's length, whatever the capture left.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int lag;
      int unload_lag;
      lag = lag_of(0, chain, cycles);
      unload_lag = lag_of(1, chain, cycles);
      if (lag == lengths[chain] && unload_lag == lengths[chain])
        $display("chain %0d: %0d flops, pattern out after %0d edges, before and after the capture", chain,
                 lengths[chain], lag);
      else begin
        failed++;
        $display("chain %0d: %0d flops, pattern %s, after the capture %s", chain, lengths[chain],
                 lag == 0 ? "never came out whole" : $sformatf("out after %0d edges", lag),
                 unload_lag == 0 ? "never out whole" : $sformatf("out after %0d edges", unload_lag));
      end
    end
    $display("SCAN SHIFT %s: %0d of %0d chains, %0d edges each way at %0.0f ns", failed ? "FAIL" : "PASS",
             CHAINS - failed, CHAINS, cycles, PERIOD);
    $finish;
  end
endmodule
