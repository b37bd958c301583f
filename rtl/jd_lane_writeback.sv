// Write-back of a sweep lane: d = sat16(rnd(acc * m, sh)), I and Q apart.
// The accumulator is scaled by the two bytes of m in one stage, summed with
// the rounding constant in the next and shifted and saturated in the third.
// The rounded iterate then goes to the store, to the output queue in the
// final sweep and, as the newest value of the row's own code, to the window
// read of the next row's last product.

module jd_lane_writeback (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        accumulate_start,
  input  logic        accumulate_done,
  input  logic [35:0] accumulator_i,
  input  logic [35:0] accumulator_q,

  input  logic [23:0] row_y,
  input  logic [15:0] row_m,
  input  logic [5:0]  row_shift,
  input  logic [4:0]  row_symbol,
  input  logic [3:0]  row_code,
  input  logic        row_final,
  input  logic        row_field_end,

  input  logic [15:0] mask_copy,
  input  logic        field,
  input  logic [3:0]  sector,

  output logic        store_write,
  output logic [8:0]  store_address,
  output logic [63:0] store_data,
  output logic        queue_push,
  output logic [47:0] queue_data,
  output logic [15:0] bypass_i,
  output logic [15:0] bypass_q,
  output logic        field_end
);

  // row context
  logic        context_clk;
  logic [23:0] context_y;
  logic [15:0] context_m;
  logic [5:0]  context_shift;
  logic [4:0]  context_symbol;
  logic [3:0]  context_code;
  logic        context_final;
  logic        context_field_end;

  jd_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (accumulate_start),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    context_y <= row_y;
    context_m <= row_m;
    context_shift <= row_shift;
    context_symbol <= row_symbol;
    context_code <= row_code;
    context_final <= row_final;
    context_field_end <= row_field_end;
  end

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= accumulate_done;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // acc times each byte of m
  logic               stage1_clk;
  logic signed [44:0] low_i;
  logic signed [44:0] high_i;
  logic signed [44:0] low_q;
  logic signed [44:0] high_q;
  logic               stage1_zero;
  logic [5:0]         stage1_shift;
  logic [23:0]        stage1_y;
  logic [4:0]         stage1_symbol;
  logic [3:0]         stage1_code;
  logic               stage1_final;
  logic               stage1_field_end;

  jd_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (accumulate_done),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    low_i <= $signed(accumulator_i) * $signed({1'b0, context_m[7:0]});
    high_i <= $signed(accumulator_i) * $signed({1'b0, context_m[15:8]});
    low_q <= $signed(accumulator_q) * $signed({1'b0, context_m[7:0]});
    high_q <= $signed(accumulator_q) * $signed({1'b0, context_m[15:8]});
    stage1_zero <= context_m == 16'd0 || context_shift > 6'd51;
    stage1_shift <= context_shift;
    stage1_y <= context_y;
    stage1_symbol <= context_symbol;
    stage1_code <= context_code;
    stage1_final <= context_final;
    stage1_field_end <= context_field_end;
  end

  // full product and rounding constant
  // A shift above 51 always rounds to zero and is flagged in stage 1, so the
  // constant 2^(sh-1) never needs more than 53 bits.
  logic               stage2_clk;
  logic signed [52:0] round_constant;
  logic signed [52:0] rounded_sum_i;
  logic signed [52:0] rounded_sum_q;
  logic               stage2_zero;
  logic [5:0]         stage2_shift;
  logic [23:0]        stage2_y;
  logic [4:0]         stage2_symbol;
  logic [3:0]         stage2_code;
  logic               stage2_final;
  logic               stage2_field_end;

  assign round_constant = stage1_shift == 6'd0 ? 53'sd0 : 53'sd1 <<< (stage1_shift - 6'd1);

  jd_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    rounded_sum_i <= (53'(high_i) <<< 8) + 53'(low_i) + round_constant;
    rounded_sum_q <= (53'(high_q) <<< 8) + 53'(low_q) + round_constant;
    stage2_zero <= stage1_zero;
    stage2_shift <= stage1_shift;
    stage2_y <= stage1_y;
    stage2_symbol <= stage1_symbol;
    stage2_code <= stage1_code;
    stage2_final <= stage1_final;
    stage2_field_end <= stage1_field_end;
  end

  // shift and saturate
  function automatic logic [15:0] shift_sat16(input logic signed [52:0] value,
                                              input logic [5:0] shift,
                                              input logic zero);
    logic signed [52:0] shifted;
    shifted = value >>> shift;
    if (zero) begin
      return 16'd0;
    end else if (shifted > 53'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -53'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic        stage3_clk;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic        wb_active;
  logic [23:0] stage3_y;
  logic [4:0]  stage3_symbol;
  logic [3:0]  stage3_code;
  logic        stage3_final;
  logic        stage3_field_end;

  jd_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    rounded_i <= shift_sat16(rounded_sum_i, stage2_shift, stage2_zero);
    rounded_q <= shift_sat16(rounded_sum_q, stage2_shift, stage2_zero);
    wb_active <= mask_copy[stage2_code];
    stage3_y <= stage2_y;
    stage3_symbol <= stage2_symbol;
    stage3_code <= stage2_code;
    stage3_final <= stage2_final;
    stage3_field_end <= stage2_field_end;
  end

  // iterate as written
  // The change order gates iterate_i and iterate_q with wb_active right here,
  // between the stage 3 registers and every user, so these two assignments
  // must stay free of other logic and keep their setup slack.
  logic [15:0] iterate_i;
  logic [15:0] iterate_q;

  assign iterate_i = rounded_i;
  assign iterate_q = rounded_q;

  assign store_write = stage3_valid;
  assign store_address = {stage3_symbol, stage3_code};
  assign store_data = {8'd0, iterate_q, iterate_i, stage3_y};
  assign queue_push = stage3_valid && stage3_final;
  assign queue_data = {1'b0, sector, field, stage3_symbol, stage3_code, !wb_active, iterate_q, iterate_i};
  assign bypass_i = iterate_i;
  assign bypass_q = iterate_q;
  assign field_end = stage3_valid && stage3_field_end;

endmodule
