// Output link: takes the lane queues in turn onto dm_data.
//
// Each lane hands its records into a one-entry holding register, so oq_ready
// comes straight from a flop and no path runs from dm_ready back to the
// lanes. The holding registers are served round robin into the output
// register, which holds while dm_ready is 0.

module jd_output_unit #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       oq_valid,
  output logic [LANES-1:0]       oq_ready,
  input  logic [LANES-1:0][47:0] oq_data,
  output logic [47:0]            dm_data,
  output logic                   dm_valid,
  input  logic                   dm_ready
);

  localparam int INDEX_BITS = $clog2(LANES);

  logic [LANES-1:0]       hold_full;
  logic [LANES-1:0][47:0] hold_data;
  logic [LANES-1:0]       take;
  logic [LANES-1:0]       grant;
  logic [INDEX_BITS-1:0]  grant_index;
  logic [INDEX_BITS-1:0]  last_index;
  logic                   any_full;
  logic                   output_free;
  logic                   send;
  logic                   output_clk;

  // holding registers
  assign oq_ready = ~hold_full;
  assign take = oq_valid & ~hold_full;

  for (genvar l = 0; l < LANES; l++) begin : gen_hold
    logic        hold_clk;
    logic [47:0] value;

    jd_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (take[l]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      value <= oq_data[l];
    end

    assign hold_data[l] = value;
  end

  // round robin from the lane after the last one served
  always_comb begin
    logic                  found;
    logic [INDEX_BITS:0]   sum;
    logic [INDEX_BITS-1:0] index;
    found = 1'b0;
    grant = '0;
    grant_index = last_index;
    for (int offset = 1; offset <= LANES; offset++) begin
      sum = {1'b0, last_index} + (INDEX_BITS + 1)'(offset);
      if (sum >= (INDEX_BITS + 1)'(LANES)) begin
        sum = sum - (INDEX_BITS + 1)'(LANES);
      end
      index = sum[INDEX_BITS-1:0];
      if (!found && hold_full[index]) begin
        found = 1'b1;
        grant[index] = 1'b1;
        grant_index = index;
      end
    end
  end

  assign any_full = |hold_full;
  assign output_free = ~dm_valid | dm_ready;
  assign send = output_free & any_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= '0;
      last_index <= INDEX_BITS'(LANES - 1);
      dm_valid <= 1'b0;
    end else begin
      hold_full <= (hold_full & ~(grant & {LANES{send}})) | take;
      if (send) begin
        last_index <= grant_index;
      end
      if (output_free) begin
        dm_valid <= any_full;
      end
    end
  end

  // The output clock runs during reset, so the reset also takes effect in a
  // simulation that starts with it low.
  jd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_data <= 48'd0;
    end else begin
      dm_data <= hold_data[grant_index];
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    dm_valid && !dm_ready |=> dm_valid && $stable(dm_data));

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));

endmodule
