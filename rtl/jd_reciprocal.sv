// Loaded diagonal reciprocals of one carrier-sector
//
// Each of the 64 denominators is normalized so that its leading one sits in
// bit 32 and then divided by a restoring divider, one quotient bit a cycle.
// With den = dn / 2^(32-z), the mantissa (2^(z+16) - 1) / den equals
// (2^48 - 2^(32-z)) / dn, so every denominator takes the same 16 steps. Two
// results make a bus word, which waits in a register for a cycle the
// correlator leaves free. The bank is reported complete once the lane has
// taken the last word and the correlator's own words for the bank.

module jd_reciprocal (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [1:0]        start_lane,
  input  logic              start_bank,
  input  logic [15:0][31:0] diagonal_sums,
  input  logic [3:0][31:0]  cfg_load,
  input  logic              coefficients_done,

  output logic              word_valid,
  input  logic              word_ready,
  input  logic              words_taken,
  output logic [7:0]        word_address,
  output logic [47:0]       word_data,
  output logic [1:0]        word_lane,
  output logic              word_bank,

  output logic              complete_request,
  input  logic              complete_grant,
  output logic [1:0]        complete_lane,
  output logic              complete_bank,
  output logic              busy
);

  localparam logic [7:0] WORD_BASE = 8'd188;

  typedef enum logic [2:0] {
    IDLE,
    ADD,
    NORMALIZE,
    SHIFT,
    DIVIDE,
    STORE,
    FLUSH,
    REQUEST
  } reciprocal_state_t;

  reciprocal_state_t state;
  logic [5:0]        entry_index;
  logic [32:0]       denominator;
  logic [5:0]        exponent;
  logic [32:0]       divisor;
  logic [32:0]       remainder;
  logic [15:0]       numerator_low;
  logic [15:0]       quotient;
  logic [3:0]        step;
  logic [23:0]       low_half;
  logic              coefficients_seen;
  logic [1:0]        lane;
  logic              bank;

  // loading table copy
  logic [3:0][31:0] load_copy;
  logic             load_clk;

  jd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start && state == IDLE),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_copy <= cfg_load;
  end

  // leading one
  logic [5:0] leading_one;

  always_comb begin
    leading_one = 6'd0;
    for (int bit_index = 0; bit_index < 33; bit_index++) begin
      if (denominator[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  end

  // divider step
  logic [5:0]  shift_amount;
  logic [33:0] trial;
  logic [33:0] difference;
  logic        fits;
  logic [5:0]  exponent_gap;

  assign shift_amount = 6'd32 - exponent;
  assign exponent_gap = shift_amount - 6'd16;
  assign trial = {remainder, numerator_low[15]};
  assign difference = trial - {1'b0, divisor};
  assign fits = !difference[33];

  // result entry
  logic        zero_denominator;
  logic [23:0] entry;
  logic        word_free;

  assign zero_denominator = denominator == 33'd0;
  assign entry = zero_denominator ? 24'd0 : {2'b00, exponent + 6'd2, quotient};
  assign word_free = !word_valid || word_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      entry_index <= 6'd0;
      step <= 4'd0;
      coefficients_seen <= 1'b0;
      lane <= 2'd0;
      bank <= 1'b0;
      word_valid <= 1'b0;
      complete_request <= 1'b0;
    end else begin
      if (coefficients_done) begin
        coefficients_seen <= 1'b1;
      end

      if (word_valid && word_ready) begin
        word_valid <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= ADD;
            entry_index <= 6'd0;
            lane <= start_lane;
            bank <= start_bank;
          end
        end

        ADD: begin
          state <= NORMALIZE;
        end

        NORMALIZE: begin
          state <= zero_denominator ? STORE : SHIFT;
        end

        SHIFT: begin
          state <= DIVIDE;
          step <= 4'd15;
        end

        DIVIDE: begin
          step <= step - 4'd1;
          if (step == 4'd0) begin
            state <= STORE;
          end
        end

        STORE: begin
          if (!entry_index[0]) begin
            entry_index <= entry_index + 6'd1;
            state <= ADD;
          end else if (word_free) begin
            word_valid <= 1'b1;
            entry_index <= entry_index + 6'd1;
            state <= entry_index == 6'd63 ? FLUSH : ADD;
          end
        end

        FLUSH: begin
          if (!word_valid && words_taken && coefficients_seen) begin
            state <= REQUEST;
            complete_request <= 1'b1;
          end
        end

        REQUEST: begin
          if (complete_grant) begin
            state <= IDLE;
            complete_request <= 1'b0;
            coefficients_seen <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      ADD: begin
        denominator <= {1'b0, diagonal_sums[entry_index[5:2]]} + {1'b0, load_copy[entry_index[1:0]]};
      end

      NORMALIZE: begin
        exponent <= leading_one;
      end

      SHIFT: begin
        divisor <= denominator << shift_amount;
        quotient <= 16'd0;
        if (shift_amount >= 6'd16) begin
          remainder <= {1'b0, 32'hFFFF_FFFF << exponent_gap};
          numerator_low <= 16'd0;
        end else begin
          remainder <= {1'b0, 32'hFFFF_FFFF};
          numerator_low <= 16'hFFFF << shift_amount;
        end
      end

      DIVIDE: begin
        remainder <= fits ? difference[32:0] : trial[32:0];
        quotient <= {quotient[14:0], fits};
        numerator_low <= {numerator_low[14:0], 1'b0};
      end

      default: begin
      end
    endcase
  end

  // word assembly
  logic half_clk;
  logic word_clk;

  jd_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (state == STORE && !entry_index[0]),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    low_half <= entry;
  end

  jd_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (state == STORE && entry_index[0] && word_free),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= {entry, low_half};
    word_address <= WORD_BASE + {3'd0, entry_index[5:1]};
    word_lane <= lane;
    word_bank <= bank;
  end

  assign complete_lane = lane;
  assign complete_bank = bank;
  assign busy = state != IDLE;

  // invariants
  assert property (@(posedge clk) disable iff (!core_rst_n) start |-> state == IDLE);
  assert property (@(posedge clk) disable iff (!core_rst_n) coefficients_done |-> !coefficients_seen);
  assert property (@(posedge clk) disable iff (!core_rst_n)
    state == STORE && !zero_denominator |-> quotient[15]);

endmodule
