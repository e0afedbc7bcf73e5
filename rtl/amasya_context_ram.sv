// Command context SRAM, one word per tag, with its read-data register and self-test
//
// Up to 64 tags the 64-word macro is used (at 32 tags its top address bit is
// 0), and at 128 tags the 256-word one with its top address bit 0. Requests and
// read data follow the table wrapper: a read requested in cycle c is visible
// in cycle c+2. While mbist_run is high the March C- collar drives the macro's
// BIST port over the whole macro.
module amasya_context_ram #(
  parameter  int TAGS = 64,
  localparam int TAG_BITS = $clog2(TAGS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mbist_run,
  input  logic                req,
  input  logic                write,
  input  logic [TAG_BITS-1:0] addr,
  input  logic [63:0]         wdata,
  output logic [63:0]         rdata,
  output logic                bist_done,
  output logic                bist_fail
);

  localparam int SRAM_BITS = (TAGS > 64) ? 8 : 6;
  localparam int SRAM_DEPTH = 1 << SRAM_BITS;

  logic                 bist_clk;
  logic                 bist_write;
  logic                 bist_read;
  logic [SRAM_BITS-1:0] bist_address;
  logic                 bist_pattern;
  logic [SRAM_BITS-1:0] sram_addr;
  logic [63:0]          sram_dout;

  assign sram_addr = SRAM_BITS'(addr);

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
    .DEPTH (SRAM_DEPTH),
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
  if (TAGS > 64) begin : gen_sram
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (req),
      .A_WEN       (write),
      .A_REN       (!write),
      .A_ADDR      (sram_addr),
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
  end else begin : gen_sram
    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (req),
      .A_WEN       (write),
      .A_REN       (!write),
      .A_ADDR      (sram_addr),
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
  end

  // Read-data register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= sram_dout;
    end
  end

endmodule
