// Simulation model of the kit's clock-gate cell for the project's own runs.
// The kit's model builds its latch from a user-defined primitive that the
// two simulators used here do not compile. Sign-off brings its own model.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
