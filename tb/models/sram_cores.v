// Behavioural cores of the SG13G2 SRAM macros, with a coupling fault for the self-test run
//
// With +sram_fault, a BIST write that takes bit 0 of word 5 from 0 to 1 clears bit 0 of word
// depth - 11. March C- finds this fault only in its descending elements, because the aggressor
// lies below the victim, and the victim has every address bit set but bits 1 and 3.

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

  reg [P_DATA_WIDTH-1:0] memory [0:(1 << P_ADDR_WIDTH) - 1];
  reg [P_DATA_WIDTH-1:0] read_data;
  reg                    faulty = 1'b0;

  initial faulty = $test$plusargs("sram_fault");

  wire [P_ADDR_WIDTH-1:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [P_DATA_WIDTH-1:0] merged = (memory[address] & ~mask) | (data & mask);
  localparam [P_ADDR_WIDTH-1:0] AGGRESSOR = 5;
  localparam [P_ADDR_WIDTH-1:0] VICTIM = (1 << P_ADDR_WIDTH) - 11;

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= merged;
      if (faulty && A_BIST_EN && address == AGGRESSOR && !memory[address][0] && merged[0])
        memory[VICTIM][0] <= 1'b0;
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

endmodule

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

  reg [P_DATA_WIDTH-1:0] memory [0:(1 << P_ADDR_WIDTH) - 1];
  reg [P_DATA_WIDTH-1:0] read_data_a;
  reg [P_DATA_WIDTH-1:0] read_data_b;
  reg                    faulty = 1'b0;

  initial faulty = $test$plusargs("sram_fault");

  localparam [P_ADDR_WIDTH-1:0] AGGRESSOR = 5;
  localparam [P_ADDR_WIDTH-1:0] VICTIM = (1 << P_ADDR_WIDTH) - 11;

  // Port A
  wire [P_ADDR_WIDTH-1:0] address_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [P_DATA_WIDTH-1:0] data_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [P_DATA_WIDTH-1:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
  wire                    enable_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    write_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                    read_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire                    clock_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire [P_DATA_WIDTH-1:0] merged_a = (memory[address_a] & ~mask_a) | (data_a & mask_a);

  always @(posedge clock_a) begin
    if (enable_a && write_a) begin
      memory[address_a] <= merged_a;
      if (read_a)
        read_data_a <= merged_a;
      if (faulty && A_BIST_EN && address_a == AGGRESSOR && !memory[address_a][0] && merged_a[0])
        memory[VICTIM][0] <= 1'b0;
    end else if (enable_a && read_a) begin
      read_data_a <= memory[address_a];
    end
  end

  // Port B
  wire [P_ADDR_WIDTH-1:0] address_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [P_DATA_WIDTH-1:0] data_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [P_DATA_WIDTH-1:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
  wire                    enable_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire                    write_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire                    read_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire                    clock_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire [P_DATA_WIDTH-1:0] merged_b = (memory[address_b] & ~mask_b) | (data_b & mask_b);

  always @(posedge clock_b) begin
    if (enable_b && write_b) begin
      memory[address_b] <= merged_b;
      if (read_b)
        read_data_b <= merged_b;
      if (faulty && B_BIST_EN && address_b == AGGRESSOR && !memory[address_b][0] && merged_b[0])
        memory[VICTIM][0] <= 1'b0;
    end else if (enable_b && read_b) begin
      read_data_b <= memory[address_b];
    end
  end

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

endmodule
