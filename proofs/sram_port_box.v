// One SRAM port as the proofs see it, left as a box
(* blackbox *)
module sram_port (
  input         bist_en,
  input  [1:0]  access,
  input         men,
  input         wen,
  input         ren,
  input  [9:0]  addr,
  input  [63:0] din,
  input  [63:0] bm,
  input         dly,
  output [63:0] dout
);
endmodule
