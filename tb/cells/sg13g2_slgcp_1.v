// Simulation model of the kit's clock-gate cell for the project's own runs.
// The kit's Verilog model builds the latch from a user-defined primitive that
// Verilator and the four-state simulator do not compile; sign-off brings its own.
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
