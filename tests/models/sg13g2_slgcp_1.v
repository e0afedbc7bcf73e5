// Clock gate with test enable, as its Liberty statetable gives it: the latch
// is open while CLK is low and holds GATE | SCE for the high phase.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always_latch
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
