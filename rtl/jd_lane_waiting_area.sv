// Waiting area of the iterate store (words 352 to 483).
// Matched-filter beats are packed eight values to three words and written in
// store cycles that the sweep leaves free. During sweep 0 the words are read
// back in order into three word registers, from which each row takes its y
// value. A word register is refilled with the next group's word once the last
// value that uses it has been taken.

module jd_lane_waiting_area (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic [47:0] mf_data,
  input  logic        mf_first,
  input  logic        mf_last,
  input  logic        mf_bank,
  input  logic        mf_field,
  input  logic        mf_abort,
  output logic        wait_free,

  output logic        area_full,
  output logic        area_bank,
  output logic        area_field,
  output logic [1:0]  area_holds,
  input  logic        area_take,
  input  logic        area_release,
  input  logic        area_discard,

  output logic        write_request,
  output logic [8:0]  write_address,
  output logic [63:0] write_data,
  input  logic        write_grant,

  output logic        read_request,
  output logic [8:0]  read_address,
  output logic [1:0]  read_word,
  input  logic        read_grant,
  input  logic        read_return,
  input  logic [1:0]  read_return_word,
  input  logic [63:0] read_data,

  output logic        stream_ready,
  output logic [23:0] stream_value,
  input  logic        stream_take
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] IN_USE  = 2'd3;

  localparam logic [8:0] AREA_BASE = 9'd352;
  localparam logic [7:0] AREA_WORDS = 8'd132;

  logic [1:0]  state;
  logic        last_seen;
  logic        record_bank;
  logic        record_field;
  logic        beat;
  logic        record_beat;
  logic [1:0]  beat_phase;
  logic [1:0]  phase;
  logic [7:0]  write_count;
  logic        pending_valid;
  logic [63:0] pending_word;
  logic [63:0] pending_next;
  logic [47:0] residue;
  logic [47:0] residue_next;
  logic        residue_clk;
  logic        pending_clk;

  // record framing
  assign mf_ready = (state == EMPTY || (state == FILLING && !last_seen)) && !pending_valid;
  assign beat = mf_valid && mf_ready;
  assign record_beat = beat && (mf_first || state == FILLING);
  assign phase = mf_first ? 2'd0 : beat_phase;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= EMPTY;
      last_seen <= 1'b0;
      record_bank <= 1'b0;
      record_field <= 1'b0;
      beat_phase <= 2'd0;
    end else begin
      if (record_beat) begin
        beat_phase <= phase + 2'd1;
      end
      if (record_beat && mf_first) begin
        record_bank <= mf_bank;
        record_field <= mf_field;
      end

      case (state)
        EMPTY: begin
          last_seen <= 1'b0;
          if (record_beat) begin
            state <= FILLING;
            last_seen <= mf_last;
          end
        end
        FILLING: begin
          if (mf_abort) begin
            state <= EMPTY;
            last_seen <= 1'b0;
          end else if (record_beat) begin
            last_seen <= mf_last;
          end else if (last_seen && !pending_valid) begin
            state <= FULL;
          end
        end
        FULL: begin
          if (area_take) begin
            state <= IN_USE;
          end else if (area_discard) begin
            state <= EMPTY;
          end
        end
        default: begin
          if (area_release) begin
            state <= EMPTY;
          end
        end
      endcase
    end
  end

  assign wait_free = state == EMPTY;
  assign area_full = state == FULL;
  assign area_bank = record_bank;
  assign area_field = record_field;
  assign area_holds[0] = state != EMPTY && !record_bank;
  assign area_holds[1] = state != EMPTY && record_bank;

  // eight values to three words
  always_comb begin
    residue_next = mf_data;
    pending_next = {mf_data[47:0], residue[15:0]};
    case (phase)
      2'd1: begin
        residue_next = {16'd0, mf_data[47:16]};
        pending_next = {mf_data[15:0], residue[47:0]};
      end
      2'd2: begin
        residue_next = {32'd0, mf_data[47:32]};
        pending_next = {mf_data[31:0], residue[31:0]};
      end
      default: begin
      end
    endcase
  end

  jd_clock_gate u_residue_gate (
    .clk         (clk),
    .enable      (record_beat),
    .test_enable (scan_en),
    .gated_clk   (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    residue <= residue_next;
  end

  jd_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (record_beat && phase != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= pending_next;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid <= 1'b0;
      write_count <= 8'd0;
    end else begin
      if (state == FILLING && mf_abort) begin
        pending_valid <= 1'b0;
      end else if (record_beat && phase != 2'd0) begin
        pending_valid <= 1'b1;
      end else if (write_grant) begin
        pending_valid <= 1'b0;
      end
      if (record_beat && mf_first) begin
        write_count <= 8'd0;
      end else if (write_grant) begin
        write_count <= write_count + 8'd1;
      end
    end
  end

  assign write_request = pending_valid;
  assign write_address = AREA_BASE + {1'b0, write_count};
  assign write_data = pending_word;

  // sweep 0 read-back
  logic [7:0]  read_count;
  logic [1:0]  next_word;
  logic [2:0]  word_valid;
  logic [2:0]  word_pending;
  logic [2:0]  value_index;
  logic [2:0]  value_needs;
  logic [63:0] group_word [3];
  logic [191:0] group;

  logic next_busy;

  always_comb begin
    case (next_word)
      2'd0:    next_busy = word_valid[0] || word_pending[0];
      2'd1:    next_busy = word_valid[1] || word_pending[1];
      default: next_busy = word_valid[2] || word_pending[2];
    endcase
  end

  assign read_word = next_word;
  assign read_request = state == IN_USE && read_count != AREA_WORDS && !next_busy;
  assign read_address = AREA_BASE + {1'b0, read_count};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= 8'd0;
      next_word <= 2'd0;
      word_valid <= 3'b000;
      word_pending <= 3'b000;
      value_index <= 3'd0;
    end else if (area_take) begin
      read_count <= 8'd0;
      next_word <= 2'd0;
      word_valid <= 3'b000;
      word_pending <= 3'b000;
      value_index <= 3'd0;
    end else begin
      if (read_grant) begin
        read_count <= read_count + 8'd1;
        next_word <= next_word == 2'd2 ? 2'd0 : next_word + 2'd1;
      end
      for (int w = 0; w < 3; w++) begin
        if (read_grant && next_word == 2'(w)) begin
          word_pending[w] <= 1'b1;
        end else if (read_return && read_return_word == 2'(w)) begin
          word_pending[w] <= 1'b0;
        end
        if (read_return && read_return_word == 2'(w)) begin
          word_valid[w] <= 1'b1;
        end else if (stream_take && value_index == (w == 0 ? 3'd2 : w == 1 ? 3'd5 : 3'd7)) begin
          word_valid[w] <= 1'b0;
        end
      end
      if (stream_take) begin
        value_index <= value_index + 3'd1;
      end
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_word
    logic word_clk;
    logic [63:0] value;

    jd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (read_return && read_return_word == 2'(w)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= read_data;
    end

    assign group_word[w] = value;
  end

  // words that hold value i mod 8
  always_comb begin
    case (value_index)
      3'd0, 3'd1: value_needs = 3'b001;
      3'd2:       value_needs = 3'b011;
      3'd3, 3'd4: value_needs = 3'b010;
      3'd5:       value_needs = 3'b110;
      default:    value_needs = 3'b100;
    endcase
  end

  assign group = {group_word[2], group_word[1], group_word[0]};
  assign stream_ready = (word_valid & value_needs) == value_needs;
  assign stream_value = group[24*value_index +: 24];

endmodule
