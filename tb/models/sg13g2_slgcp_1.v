// Clock gate cell, behavioural

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch = 1'b0;

  // latch the enable while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
