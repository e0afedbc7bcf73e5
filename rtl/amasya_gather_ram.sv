// Gather bank of one engine: two-port SRAM, written on port A, read on port B
//
// Each tag owns four words at {tag, slot}. Up to 64 tags the 256-word macro is
// used (at 32 tags its top address bit is 0), and at 128 tags the 512-word one.
// A write lands at the edge that ends its cycle, and a read requested in cycle
// c is visible in cycle c+2 through the read-data register at the port B pins.
// The March C- collar writes through port A and reads through port B while
// mbist_run is high.
module amasya_gather_ram #(
  parameter  int TAGS = 64,
  localparam int TAG_BITS = $clog2(TAGS),
  localparam int GATHER_BITS = TAG_BITS + 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   mbist_run,
  input  logic                   write_req,
  input  logic [GATHER_BITS-1:0] write_addr,
  input  logic [31:0]            write_data,
  input  logic                   read_req,
  input  logic [GATHER_BITS-1:0] read_addr,
  output logic [31:0]            read_data,
  output logic                   bist_done,
  output logic                   bist_fail
);

  localparam int SRAM_BITS = (TAGS > 64) ? 9 : 8;
  localparam int SRAM_DEPTH = 1 << SRAM_BITS;

  logic                 bist_clk;
  logic                 bist_write;
  logic                 bist_read;
  logic [SRAM_BITS-1:0] bist_address;
  logic                 bist_pattern;
  logic [SRAM_BITS-1:0] sram_write_addr;
  logic [SRAM_BITS-1:0] sram_read_addr;
  logic [31:0]          sram_dout;
  logic [31:0]          unused_port_a_dout;

  assign sram_write_addr = SRAM_BITS'(write_addr);
  assign sram_read_addr = SRAM_BITS'(read_addr);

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
    .WIDTH (32)
  ) u_collar (
    .clk          (bist_clk),
    .rst_n        (rst_n),
    .run          (mbist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .read_data    (read_data),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // Macro, port A write only and port B read only
  if (TAGS > 64) begin : gen_sram
    RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (write_req),
      .A_WEN       (1'b1),
      .A_REN       (1'b0),
      .A_ADDR      (sram_write_addr),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (unused_port_a_dout),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (mbist_run),
      .A_BIST_MEN  (bist_write),
      .A_BIST_WEN  (1'b1),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  ({32{bist_pattern}}),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (read_req),
      .B_WEN       (1'b0),
      .B_REN       (1'b1),
      .B_ADDR      (sram_read_addr),
      .B_DIN       ({32{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (sram_dout),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (bist_clk),
      .B_BIST_EN   (mbist_run),
      .B_BIST_MEN  (bist_read),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b1),
      .B_BIST_ADDR (bist_address),
      .B_BIST_DIN  ({32{1'b0}}),
      .B_BIST_BM   ({32{1'b1}})
    );
  end else begin : gen_sram
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (write_req),
      .A_WEN       (1'b1),
      .A_REN       (1'b0),
      .A_ADDR      (sram_write_addr),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      .A_DOUT      (unused_port_a_dout),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (mbist_run),
      .A_BIST_MEN  (bist_write),
      .A_BIST_WEN  (1'b1),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (bist_address),
      .A_BIST_DIN  ({32{bist_pattern}}),
      .A_BIST_BM   ({32{1'b1}}),
      .B_CLK       (clk),
      .B_MEN       (read_req),
      .B_WEN       (1'b0),
      .B_REN       (1'b1),
      .B_ADDR      (sram_read_addr),
      .B_DIN       ({32{1'b0}}),
      .B_DLY       (1'b1),
      .B_DOUT      (sram_dout),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (bist_clk),
      .B_BIST_EN   (mbist_run),
      .B_BIST_MEN  (bist_read),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b1),
      .B_BIST_ADDR (bist_address),
      .B_BIST_DIN  ({32{1'b0}}),
      .B_BIST_BM   ({32{1'b1}})
    );
  end

  // Read-data register at the port B pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_dout;
    end
  end

endmodule
