// Behavioural cores of the SG13G2 SRAM macros, with a coupling fault for the self-test run
//
// With +sram_fault, a BIST write that takes bit 0 of word 5 from 0 to 1 clears bit 0 of word
// depth - 11. March C- finds this fault only in its descending elements, because the aggressor
// lies below the victim, and the victim has every address bit set but bits 1 and 3.

module SRAM_2P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 20,
  parameter P_ADDR_WIDTH = 9
) (
  input                     A_CLK,
  input                     A_DLY,
  input                     A_MEN,
  input  [P_ADDR_WIDTH-1:0] A_ADDR,
  input  [P_DATA_WIDTH-1:0] A_DIN,
  input  [P_DATA_WIDTH-1:0] A_BM,
  input                     A_WEN,
  input                     A_REN,
  output [P_DATA_WIDTH-1:0] A_DOUT,
  input                     A_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] A_BIST_BM,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input                     A_BIST_CLK,
  input                     B_CLK,
  input                     B_DLY,
  input                     B_MEN,
  input  [P_ADDR_WIDTH-1:0] B_ADDR,
  input  [P_DATA_WIDTH-1:0] B_DIN,
  input  [P_DATA_WIDTH-1:0] B_BM,
  input                     B_WEN,
  input                     B_REN,
  output [P_DATA_WIDTH-1:0] B_DOUT,
  input                     B_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] B_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] B_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] B_BIST_BM,
  input                     B_BIST_MEN,
  input                     B_BIST_WEN,
  input                     B_BIST_REN,
  input                     B_BIST_CLK
);

  localparam [P_ADDR_WIDTH-1:0] AGGRESSOR = 5;
  localparam [P_ADDR_WIDTH-1:0] VICTIM = (1 << P_ADDR_WIDTH) - 11;

  reg [P_DATA_WIDTH-1:0] memory [0:(1 << P_ADDR_WIDTH) - 1];
  reg                    faulty = 1'b0;

  initial faulty = $test$plusargs("sram_fault");

  // Each port's BIST mux
  wire                    bist [0:1];
  wire [P_ADDR_WIDTH-1:0] address [0:1];
  wire [P_DATA_WIDTH-1:0] data [0:1];
  wire [P_DATA_WIDTH-1:0] mask [0:1];
  wire                    enable [0:1];
  wire                    write [0:1];
  wire                    read [0:1];
  wire                    clock [0:1];

  assign bist[0] = A_BIST_EN;
  assign address[0] = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data[0] = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask[0] = A_BIST_EN ? A_BIST_BM : A_BM;
  assign enable[0] = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write[0] = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read[0] = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clock[0] = A_BIST_EN ? A_BIST_CLK : A_CLK;

  assign bist[1] = B_BIST_EN;
  assign address[1] = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign data[1] = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign mask[1] = B_BIST_EN ? B_BIST_BM : B_BM;
  assign enable[1] = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign write[1] = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign read[1] = B_BIST_EN ? B_BIST_REN : B_REN;
  assign clock[1] = B_BIST_EN ? B_BIST_CLK : B_CLK;

  // A write with read enabled also returns the written word
  for (genvar port = 0; port < 2; port++) begin : gen_port
    wire [P_DATA_WIDTH-1:0] merged = (memory[address[port]] & ~mask[port]) | (data[port] & mask[port]);
    reg  [P_DATA_WIDTH-1:0] read_data;

    always @(posedge clock[port]) begin
      if (enable[port] && write[port]) begin
        memory[address[port]] <= merged;
        if (read[port])
          read_data <= merged;
        if (faulty && bist[port] && address[port] == AGGRESSOR && !memory[address[port]][0] && merged[0])
          memory[VICTIM][0] <= 1'b0;
      end else if (enable[port] && read[port]) begin
        read_data <= memory[address[port]];
      end
    end
  end

  assign A_DOUT = gen_port[0].read_data;
  assign B_DOUT = gen_port[1].read_data;

endmodule

// The single-port core is the two-port one with port B idle
module SRAM_1P_behavioral_bm_bist #(
  parameter P_DATA_WIDTH = 24,
  parameter P_ADDR_WIDTH = 14
) (
  input  [P_ADDR_WIDTH-1:0] A_ADDR,
  input  [P_DATA_WIDTH-1:0] A_DIN,
  input  [P_DATA_WIDTH-1:0] A_BM,
  input                     A_MEN,
  input                     A_WEN,
  input                     A_REN,
  input                     A_CLK,
  input                     A_DLY,
  output [P_DATA_WIDTH-1:0] A_DOUT,
  input                     A_BIST_EN,
  input  [P_ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  [P_DATA_WIDTH-1:0] A_BIST_DIN,
  input  [P_DATA_WIDTH-1:0] A_BIST_BM,
  input                     A_BIST_MEN,
  input                     A_BIST_WEN,
  input                     A_BIST_REN,
  input                     A_BIST_CLK
);

  wire [P_DATA_WIDTH-1:0] unused;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (P_DATA_WIDTH),
    .P_ADDR_WIDTH (P_ADDR_WIDTH)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_DLY       (A_DLY),
    .A_MEN       (A_MEN),
    .A_ADDR      (A_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DOUT      (A_DOUT),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_CLK  (A_BIST_CLK),
    .B_CLK       (1'b0),
    .B_DLY       (1'b1),
    .B_MEN       (1'b0),
    .B_ADDR      ({P_ADDR_WIDTH{1'b0}}),
    .B_DIN       ({P_DATA_WIDTH{1'b0}}),
    .B_BM        ({P_DATA_WIDTH{1'b0}}),
    .B_WEN       (1'b0),
    .B_REN       (1'b0),
    .B_DOUT      (unused),
    .B_BIST_EN   (1'b0),
    .B_BIST_ADDR ({P_ADDR_WIDTH{1'b0}}),
    .B_BIST_DIN  ({P_DATA_WIDTH{1'b0}}),
    .B_BIST_BM   ({P_DATA_WIDTH{1'b0}}),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_CLK  (1'b0)
  );

endmodule
