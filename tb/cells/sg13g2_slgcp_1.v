// Clock gate cell, behavioural

module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  reg enable_latch;

  // Follow the enables while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
