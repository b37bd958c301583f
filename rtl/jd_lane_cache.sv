// Coefficient cache of a sweep lane, one row (R0 row, R1 row, R1 column and
// reciprocal) for the code being swept. The next code's row is read from the
// bank into the same entries while the last row of a code runs, each part
// just behind that row's reads of it, and the sequencer holds the first two
// rows of the new code until their parts have landed. Each MAC owns the
// entries of its code parity, in the order it uses them: R0[k][j] at 0-7,
// R1[k][j] at 8-15 and R1[j][k] at 16-23, the last of these rotated so that
// j = k comes at position 23.

module jd_lane_cache (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             fill_start,
  input  logic [3:0]       fill_code,
  input  logic [1:0]       fill_sweep,
  output logic             first_row_ready,
  output logic             second_row_ready,
  output logic             fill_request,
  output logic [7:0]       fill_address,
  input  logic [47:0]      fill_data,

  input  logic [4:0]       select_position,
  input  logic [1:0]       select_null,
  input  logic [1:0]       select_conjugate,
  output logic [1:0][11:0] coefficient_i,
  output logic [1:0][11:0] coefficient_q,
  output logic [1:0]       conjugate,

  output logic [15:0]      reciprocal_m,
  output logic [5:0]       reciprocal_shift
);

  localparam logic [1:0] SEGMENT_R0 = 2'd0;
  localparam logic [1:0] SEGMENT_R1 = 2'd1;
  localparam logic [1:0] SEGMENT_COLUMN = 2'd2;

  // fill program
  // Step 0 reads the reciprocal, 1-8 the R1 row, 9-24 the R0 row by block of
  // four codes (some steps read nothing) and 25-40 the R1 column. A part is
  // overwritten only after the last row of the old code has read it, because
  // that row takes the column first and then the R0 row.
  logic       fill_active;
  logic [5:0] step;
  logic [3:0] target_code;
  logic [1:0] target_sweep;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_active <= 1'b0;
      step <= 6'd0;
      target_code <= 4'd0;
      target_sweep <= 2'd0;
    end else if (fill_start) begin
      fill_active <= 1'b1;
      step <= 6'd0;
      target_code <= fill_code;
      target_sweep <= fill_sweep;
    end else if (fill_active) begin
      step <= step + 6'd1;
      fill_active <= step != 6'd40;
    end
  end

  function automatic logic [2:0] tile_number(input logic [1:0] low, input logic [1:0] high);
    if (low == 2'd0) begin
      return 3'(high) - 3'd1;
    end else if (low == 2'd1) begin
      return 3'(high) + 3'd1;
    end
    return 3'd5;
  endfunction

  // diagonal pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [1:0] pair_row(input logic [2:0] pair);
    case (pair)
      3'd0, 3'd1, 3'd2: return 2'd0;
      3'd3, 3'd4:       return 2'd1;
      default:          return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] pair_column(input logic [2:0] pair);
    case (pair)
      3'd0:       return 2'd1;
      3'd1, 3'd3: return 2'd2;
      default:    return 2'd3;
    endcase
  endfunction

  logic [1:0] block;
  logic [1:0] row;
  logic       read_valid;
  logic [7:0] address;
  logic [1:0] half_valid;
  logic [3:0] half_code [2];
  logic [1:0] segment;
  logic       reciprocal_write;
  logic       reciprocal_half;
  logic [3:0] offset;
  logic [1:0] column_block;
  logic [1:0] sub_step;
  logic [2:0] pair;
  logic [1:0] pair_first;
  logic [1:0] pair_second;
  logic [3:0] row_step;

  assign block = target_code[3:2];
  assign row = target_code[1:0];

  always_comb begin
    read_valid = 1'b0;
    address = 8'd0;
    half_valid = 2'b00;
    half_code[0] = 4'd0;
    half_code[1] = 4'd0;
    segment = SEGMENT_R0;
    reciprocal_write = 1'b0;
    reciprocal_half = 1'b0;
    offset = 4'(step - 6'd9);
    column_block = offset[3:2];
    sub_step = offset[1:0];
    pair = 3'd0;
    pair_first = 2'd0;
    pair_second = 2'd0;

    row_step = 4'(step - 6'd1);
    if (step == 6'd0) begin
      read_valid = 1'b1;
      address = 8'd188 + {3'd0, target_code, target_sweep[1]};
      reciprocal_write = 1'b1;
      reciprocal_half = target_sweep[0];
    end else if (step < 6'd9) begin
      // R1 row, two entries a word
      read_valid = 1'b1;
      address = 8'd60 + {1'b0, block, row_step[2:1], 3'd0} + {5'd0, row, row_step[0]};
      half_valid = 2'b11;
      half_code[0] = {row_step[2:1], row_step[0], 1'b0};
      half_code[1] = {row_step[2:1], row_step[0], 1'b1};
      segment = SEGMENT_R1;
    end else if (step < 6'd25) begin
      segment = SEGMENT_R0;
      if (column_block > block) begin
        // tile right of the diagonal, entries R0[k][j]
        read_valid = sub_step < 2'd2;
        address = {2'd0, tile_number(block, column_block), 3'd0} + {5'd0, row, sub_step[0]};
        half_valid = 2'b11;
        half_code[0] = {column_block, sub_step[0], 1'b0};
        half_code[1] = {column_block, sub_step[0], 1'b1};
      end else if (column_block < block) begin
        // tile above, entries R0[j][k]
        read_valid = 1'b1;
        address = {2'd0, tile_number(column_block, block), 3'd0} + {5'd0, sub_step, row[1]};
        half_valid[row[0]] = 1'b1;
        half_code[row[0]] = {column_block, sub_step};
      end else begin
        // diagonal tile, entries on both sides
        read_valid = sub_step != 2'd3;
        address = 8'd48 + {4'd0, block, 2'd0} - {6'd0, block} + {6'd0, sub_step};
        for (int h = 0; h < 2; h++) begin
          pair = {sub_step[1:0], 1'b0} + 3'(h);
          pair_first = pair_row(pair);
          pair_second = pair_column(pair);
          if (pair_first == row) begin
            half_valid[h] = read_valid;
            half_code[h] = {block, pair_second};
          end else if (pair_second == row) begin
            half_valid[h] = read_valid;
            half_code[h] = {block, pair_first};
          end
        end
      end
    end else begin
      // R1 column, one entry a word, in the order of the entries' positions
      offset = 4'(step - 6'd25) + {target_code[3:1], 1'b0} + 4'd2;
      read_valid = 1'b1;
      address = 8'd60 + {1'b0, offset[3:2], block, 3'd0} + {5'd0, offset[1:0], row[1]};
      half_valid[row[0]] = 1'b1;
      half_code[row[0]] = offset;
      segment = SEGMENT_COLUMN;
    end
  end

  assign fill_request = fill_active && read_valid;
  assign fill_address = address;

  // destination of each half
  logic [1:0]      entry_write;
  logic [1:0][4:0] entry_position;
  logic [1:0]      entry_half;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [2:0] pair_index;
      entry_half[q] = half_valid[1] && half_code[1][0] == 1'(q);
      entry_write[q] = fill_request
                    && ((half_valid[0] && half_code[0][0] == 1'(q)) || entry_half[q]);
      pair_index = entry_half[q] ? half_code[1][3:1] : half_code[0][3:1];
      case (segment)
        SEGMENT_R0: entry_position[q] = {2'd0, pair_index};
        SEGMENT_R1: entry_position[q] = {2'd1, pair_index};
        default:    entry_position[q] = {2'd2, pair_index - target_code[3:1] - 3'd1};
      endcase
    end
  end

  // read tags
  logic [1:0]      tag_write [1:3];
  logic [1:0][4:0] tag_position [1:3];
  logic [1:0]      tag_half [1:3];
  logic            tag_reciprocal [1:3];
  logic            tag_reciprocal_half [1:3];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        tag_write[stage] <= 2'b00;
        tag_half[stage] <= 2'b00;
        tag_reciprocal[stage] <= 1'b0;
        tag_reciprocal_half[stage] <= 1'b0;
      end
    end else begin
      tag_write[1] <= entry_write;
      tag_half[1] <= entry_half;
      tag_reciprocal[1] <= fill_request && reciprocal_write;
      tag_reciprocal_half[1] <= reciprocal_half;
      for (int stage = 2; stage <= 3; stage++) begin
        tag_write[stage] <= tag_write[stage-1];
        tag_half[stage] <= tag_half[stage-1];
        tag_reciprocal[stage] <= tag_reciprocal[stage-1];
        tag_reciprocal_half[stage] <= tag_reciprocal_half[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_position[1] <= entry_position;
    for (int stage = 2; stage <= 3; stage++) begin
      tag_position[stage] <= tag_position[stage-1];
    end
  end

  // A row reads its first entry in the cycle after it starts, and a step's
  // entry is written at the end of the third cycle after its read request.
  // The first row of a code (R1 then R0) may start once step 13 is issued,
  // the second (column first) once step 36 is, since the column entries come
  // in position order, two steps a position.
  assign first_row_ready = !fill_active || step >= 6'd13;
  assign second_row_ready = !fill_active || step >= 6'd36;

  // entries
  logic [23:0] entry [2][24];
  logic [21:0] reciprocal;

  for (genvar q = 0; q < 2; q++) begin : g_mac
    logic [23:0] fill_value;

    assign fill_value = tag_half[3][q] ? fill_data[47:24] : fill_data[23:0];

    for (genvar position = 0; position < 24; position++) begin : g_entry
      logic entry_clk;
      logic [23:0] value;

      jd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (tag_write[3][q] && tag_position[3][q] == 5'(position)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= fill_value;
      end

      assign entry[q][position] = value;
    end

    logic [23:0] readable [32];
    logic [23:0] selected;

    // operand read, padded to 32 entries
    for (genvar position = 0; position < 32; position++) begin : g_readable
      if (position < 24) begin : g_used
        assign readable[position] = entry[q][position];
      end else begin : g_unused
        assign readable[position] = 24'd0;
      end
    end

    assign selected = select_null[q] ? 24'd0 : readable[select_position];

    always_ff @(posedge clk) begin
      coefficient_i[q] <= selected[11:0];
      coefficient_q[q] <= selected[23:12];
      conjugate[q] <= select_conjugate[q];
    end
  end

  logic reciprocal_clk;

  jd_clock_gate u_reciprocal_gate (
    .clk         (clk),
    .enable      (tag_reciprocal[3]),
    .test_enable (scan_en),
    .gated_clk   (reciprocal_clk)
  );

  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= tag_reciprocal_half[3] ? fill_data[45:24] : fill_data[21:0];
  end

  assign reciprocal_m = reciprocal[15:0];
  assign reciprocal_shift = reciprocal[21:16];

  cache_fill_not_restarted : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    fill_start |-> !fill_active
  );

endmodule
