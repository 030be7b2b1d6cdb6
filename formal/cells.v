// Latch-based clock gating cell of the kit, as its library model gives it.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
