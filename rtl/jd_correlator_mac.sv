// Complex multiply-accumulate of the correlator, conj(x) * y into four slots
//
// The four real products are registered in the first stage and added to the
// selected slot in the second. A slot restarts from the product on the first
// chip of a tile, and the sum of the last chip is copied to the result
// register, which holds it for the rounding stage.

module jd_correlator_mac (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               operand_valid,
  input  logic [1:0]         operand_slot,
  input  logic               operand_first,
  input  logic               operand_last,
  input  logic [23:0]        x,
  input  logic [23:0]        y,

  output logic               result_valid,
  output logic signed [28:0] result_real,
  output logic signed [28:0] result_imag
);

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;

  assign x_i = x[11:0];
  assign x_q = x[23:12];
  assign y_i = y[11:0];
  assign y_q = y[23:12];

  // product stage
  logic               product_valid;
  logic [1:0]         product_slot;
  logic               product_first;
  logic               product_last;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_qq;
  logic signed [23:0] product_iq;
  logic signed [23:0] product_qi;
  logic               product_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
      product_slot <= 2'd0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_slot <= operand_slot;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  jd_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_ii <= x_i * y_i;
    product_qq <= x_q * y_q;
    product_iq <= x_i * y_q;
    product_qi <= x_q * y_i;
  end

  // accumulate stage
  logic signed [28:0] slot_real [4];
  logic signed [28:0] slot_imag [4];
  logic signed [28:0] base_real;
  logic signed [28:0] base_imag;
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imag;

  assign base_real = product_first ? 29'sd0 : slot_real[product_slot];
  assign base_imag = product_first ? 29'sd0 : slot_imag[product_slot];
  assign sum_real = base_real + 29'(product_ii) + 29'(product_qq);
  assign sum_imag = base_imag + 29'(product_iq) - 29'(product_qi);

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic               slot_clk;
    logic signed [28:0] value_real;
    logic signed [28:0] value_imag;

    jd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (product_valid && product_slot == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_real <= sum_real;
      value_imag <= sum_imag;
    end

    assign slot_real[slot] = value_real;
    assign slot_imag[slot] = value_imag;
  end

  // result
  logic result_clk;

  jd_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (product_valid && product_last),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_real <= sum_real;
    result_imag <= sum_imag;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= product_valid && product_last;
    end
  end

endmodule
