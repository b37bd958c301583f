// Core side of the configuration handshake: shadows of the register bundle.
//
// The register port holds the bundle stable while cfg_req is high, so we load
// the shadows in the cycle the synchronized request is first seen and then
// acknowledge. cfg_need stays high from the core reset until a bundle has been
// taken, which makes the register port send one.

module jd_config_crossing (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_req,
  input  logic [143:0]     cfg_bundle,
  output logic             cfg_ack,
  output logic             cfg_need,
  output logic [3:0][31:0] cfg_load,
  output logic [15:0]      cfg_mask,
  output logic             cfg_valid
);

  logic request_seen;
  logic capture;
  logic shadow_clk;

  jd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request_seen)
  );

  assign capture = request_seen & ~cfg_ack;

  // handshake state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_need <= 1'b1;
      cfg_valid <= 1'b0;
    end else if (capture) begin
      cfg_ack <= 1'b1;
      cfg_need <= 1'b0;
      cfg_valid <= 1'b1;
    end else if (!request_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  // The shadow clock runs during reset, so the reset also takes effect in a
  // simulation that starts with it low.
  jd_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_load <= '0;
      cfg_mask <= '0;
    end else begin
      cfg_load <= cfg_bundle[127:0];
      cfg_mask <= cfg_bundle[143:128];
    end
  end

  // checks
  property hold_ack_until_release;
    @(posedge clk) disable iff (!rst_n)
      cfg_ack && request_seen |=> cfg_ack;
  endproperty
  assert property (hold_ack_until_release);

  assert property (@(posedge clk) disable iff (!rst_n) cfg_valid == !cfg_need);

endmodule
