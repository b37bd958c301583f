// The four real products of one complex MAC of a sweep lane, without
// registers: the coefficient times the iterate, I and Q apart. Synthesis
// builds this module apart from its surroundings, so that every revision
// of the block builds the products alike and a change elsewhere can be
// proved against the layout of another revision.

module jd_lane_cmul (
  input  logic [11:0]        coefficient_i,
  input  logic [11:0]        coefficient_q,
  input  logic [15:0]        iterate_i,
  input  logic [15:0]        iterate_q,
  output logic signed [27:0] product_ii,
  output logic signed [27:0] product_qq,
  output logic signed [27:0] product_iq,
  output logic signed [27:0] product_qi
);

  assign product_ii = $signed(coefficient_i) * $signed(iterate_i);
  assign product_qq = $signed(coefficient_q) * $signed(iterate_q);
  assign product_iq = $signed(coefficient_i) * $signed(iterate_q);
  assign product_qi = $signed(coefficient_q) * $signed(iterate_i);

endmodule
