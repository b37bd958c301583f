// Downlink bus, two register stages west to east

module jd_passthrough (
  input  logic         clk,
  input  logic [191:0] west_data,
  input  logic         west_valid,
  output logic [191:0] east_data,
  output logic         east_valid
);

  // The stages have no reset because a core reset must not cut the downlink.
  logic [192:0] west_stage;
  logic [192:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= {west_valid, west_data};
    east_stage <= west_stage;
  end

  assign east_valid = east_stage[192];
  assign east_data = east_stage[191:0];

endmodule
