// Clock gate without its latch

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  // Pass the enable straight to the clock, so that it can change while the clock is high
  assign GCLK = CLK & (GATE | SCE);

endmodule
