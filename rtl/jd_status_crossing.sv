// Core side of the status handshake: a snapshot of the counters.
//
// The snapshot is loaded when the synchronized request is first seen and held
// until the request falls again, so the register port can take it as soon as
// it sees our acknowledge.

module jd_status_crossing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         status_req,
  input  logic [31:0]  drops,
  input  logic [31:0]  fields,
  input  logic [31:0]  corr_max,
  input  logic [31:0]  field_max,
  output logic         status_ack,
  output logic [127:0] snapshot
);

  logic request_seen;
  logic capture;
  logic snapshot_clk;

  jd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_req),
    .q     (request_seen)
  );

  assign capture = request_seen & ~status_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (capture) begin
      status_ack <= 1'b1;
    end else if (!request_seen) begin
      status_ack <= 1'b0;
    end
  end

  // The snapshot has no reset. Clearing it on a core reset could change it
  // under a register port that is still taking it.
  jd_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {field_max, corr_max, fields, drops};
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    status_ack && request_seen |=> status_ack);

  assert property (@(posedge clk) disable iff (!rst_n)
    status_ack && $past(status_ack) |-> $stable(snapshot));

endmodule
