// Bucket table SRAM of one engine, with its read-data register and self-test
//
// The macro takes a request at the edge that ends its cycle, and its read data
// is registered at the next edge by a row of flops at the data pins, so a read
// requested in cycle c is visible in cycle c+2. While mbist_run is high the
// macro's own BIST port is selected and the March C- collar, clocked through
// its own clock gate, drives it.
module amasya_table_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        mbist_run,
  input  logic        req,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  output logic        bist_done,
  output logic        bist_fail
);

  logic        bist_clk;
  logic        bist_write;
  logic        bist_read;
  logic [9:0]  bist_address;
  logic        bist_pattern;
  logic [63:0] sram_dout;

  // Self-test. The collar's gate is also open while rst_n is low, so its flops
  // see clock edges in reset and a four-state simulation starts them at their
  // reset values even when rst_n never falls.
  amasya_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (mbist_run || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  amasya_bist_collar #(
    .DEPTH (1024),
    .WIDTH (64)
  ) u_collar (
    .clk          (bist_clk),
    .rst_n        (rst_n),
    .run          (mbist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .read_data    (rdata),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // Macro
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (req),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (mbist_run),
    .A_BIST_MEN  (bist_write || bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_pattern}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read-data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= sram_dout;
    end
  end

endmodule
