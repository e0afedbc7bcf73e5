// Models of the kit cells and SRAM macros for the mutant proofs

// Clock gate: the enable is latched while CLK is low
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule

// SRAM port. It passes the pins that BIST_EN selects, as the kit's behavioural
// model muxes them, to a box. In place of the clock, the box sees each rising
// edge of the selected clock that finds MEN high, because the model does
// nothing at any other time. BIST_EN comes from a flop on clk, so where both
// change in one step, the clock edge comes first under the old select and old
// pins (access bit 0), and the select's own switch can make another edge
// (bit 1). The proof script turns every box into ports of the design, so both
// designs see the same read data and the pins that each box receives are
// compared.
module sram_port_select #(
  parameter ADDRESS_BITS = 10,
  parameter DATA_BITS = 64
) (
  input                     CLK,
  input                     MEN,
  input                     WEN,
  input                     REN,
  input  [ADDRESS_BITS-1:0] ADDR,
  input  [DATA_BITS-1:0]    DIN,
  input                     DLY,
  output [DATA_BITS-1:0]    DOUT,
  input  [DATA_BITS-1:0]    BM,
  input                     BIST_CLK,
  input                     BIST_EN,
  input                     BIST_MEN,
  input                     BIST_WEN,
  input                     BIST_REN,
  input  [ADDRESS_BITS-1:0] BIST_ADDR,
  input  [DATA_BITS-1:0]    BIST_DIN,
  input  [DATA_BITS-1:0]    BIST_BM
);

  wire        enable = BIST_EN ? BIST_MEN : MEN;
  wire [63:0] port_dout;

  reg previous_select = 1'b0;
  reg previous_clock = 1'b1;
  reg previous_bist_clock = 1'b1;
  reg previous_enable = 1'b0;

  always @($global_clock) begin
    previous_select <= BIST_EN;
    previous_clock <= CLK;
    previous_bist_clock <= BIST_CLK;
    previous_enable <= enable;
  end

  wire before = previous_select ? previous_bist_clock : previous_clock;
  wire at_edge = previous_select ? BIST_CLK : CLK;
  wire after = BIST_EN ? BIST_CLK : CLK;

  sram_port u_port (
    .bist_en (BIST_EN),
    .access  ({after && !at_edge && enable, at_edge && !before && previous_enable}),
    .men     (enable),
    .wen     (BIST_EN ? BIST_WEN : WEN),
    .ren     (BIST_EN ? BIST_REN : REN),
    .addr    (10'(BIST_EN ? BIST_ADDR : ADDR)),
    .din     (64'(BIST_EN ? BIST_DIN : DIN)),
    .bm      (64'(BIST_EN ? BIST_BM : BM)),
    .dly     (DLY),
    .dout    (port_dout)
  );

  assign DOUT = port_dout[DATA_BITS-1:0];

endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_port_select #(10, 64) u_port_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_port_select #(6, 64) u_port_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  sram_port_select #(8, 32) u_port_a (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

  sram_port_select #(8, 32) u_port_b (B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
    B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);

endmodule
