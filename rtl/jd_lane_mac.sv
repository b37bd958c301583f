// Two complex MACs of a sweep lane with their shared accumulator.
// Operands arrive registered from the cache and the window; the four real
// products of each MAC are registered, then both complex products are
// subtracted from the 36-bit accumulator, which starts a row at y << 12.

module jd_lane_mac (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             select_valid,
  input  logic             select_first,
  input  logic             select_last,

  input  logic [1:0][11:0] coefficient_i,
  input  logic [1:0][11:0] coefficient_q,
  input  logic [1:0]       conjugate,
  input  logic [1:0][15:0] iterate_i,
  input  logic [1:0][15:0] iterate_q,
  input  logic [23:0]      row_y,

  output logic             multiply_last,
  output logic             accumulate_start,
  output logic             accumulate_done,
  output logic [35:0]      accumulator_i,
  output logic [35:0]      accumulator_q
);

  // operand stage flags
  logic operand_valid;
  logic operand_first;
  logic operand_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      operand_first <= select_first;
      operand_last <= select_last;
    end
  end

  // products
  assign multiply_last = operand_valid && operand_last;

  logic signed [27:0] product_ii [2];
  logic signed [27:0] product_qq [2];
  logic signed [27:0] product_iq [2];
  logic signed [27:0] product_qi [2];
  logic [1:0]         product_conjugate;
  logic               product_valid;
  logic               product_first;
  logic               product_last;

  logic signed [27:0] multiply_ii [2];
  logic signed [27:0] multiply_qq [2];
  logic signed [27:0] multiply_iq [2];
  logic signed [27:0] multiply_qi [2];

  for (genvar q = 0; q < 2; q++) begin : g_cmul
    jd_lane_cmul u_cmul (
      .coefficient_i (coefficient_i[q]),
      .coefficient_q (coefficient_q[q]),
      .iterate_i     (iterate_i[q]),
      .iterate_q     (iterate_q[q]),
      .product_ii    (multiply_ii[q]),
      .product_qq    (multiply_qq[q]),
      .product_iq    (multiply_iq[q]),
      .product_qi    (multiply_qi[q])
    );
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      product_ii[q] <= multiply_ii[q];
      product_qq[q] <= multiply_qq[q];
      product_iq[q] <= multiply_iq[q];
      product_qi[q] <= multiply_qi[q];
    end
    product_conjugate <= conjugate;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last <= multiply_last;
    end
  end

  // accumulate
  logic signed [28:0] real_part [2];
  logic signed [28:0] imaginary_part [2];
  logic signed [35:0] base_i;
  logic signed [35:0] base_q;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic               accumulator_clk;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (product_conjugate[q]) begin
        real_part[q] = 29'(product_ii[q]) + 29'(product_qq[q]);
        imaginary_part[q] = 29'(product_iq[q]) - 29'(product_qi[q]);
      end else begin
        real_part[q] = 29'(product_ii[q]) - 29'(product_qq[q]);
        imaginary_part[q] = 29'(product_iq[q]) + 29'(product_qi[q]);
      end
    end
    base_i = product_first ? 36'($signed({row_y[11:0], 12'd0})) : $signed(accumulator_i);
    base_q = product_first ? 36'($signed({row_y[23:12], 12'd0})) : $signed(accumulator_q);
    sum_i = base_i - 36'(real_part[0]) - 36'(real_part[1]);
    sum_q = base_q - 36'(imaginary_part[0]) - 36'(imaginary_part[1]);
  end

  jd_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= sum_i;
    accumulator_q <= sum_q;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulate_done <= 1'b0;
    end else begin
      accumulate_done <= product_last;
    end
  end

  assign accumulate_start = product_valid && product_first;

endmodule
