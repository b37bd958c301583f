// Sweep sequencer of a lane.
// It starts a field once the current bank is ready and the field waits in the
// waiting area, then runs four sweeps code by code and symbol by symbol. Each
// row issues two products a cycle for 24 cycles (16 at symbols 0 and 21) and
// starts only when the previous row's window load has been issued, the cache
// holds the parts of its code that it reads, y is at hand in sweep 0 and a
// queue credit in sweep 3.

module jd_lane_sequencer (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  input  logic            current_bank,
  input  logic            current_solvable,
  input  logic            current_next_field,
  input  logic [3:0]      current_sector,
  input  logic            area_full,
  input  logic            area_bank,
  input  logic            area_field,
  output logic            field_start,
  output logic            field_done,
  output logic            done_field,
  output logic            busy,
  output logic            area_release,

  input  logic            stream_ready,
  input  logic [23:0]     stream_value,
  output logic            stream_take,

  input  logic [15:0]     cfg_mask,
  output logic [15:0]     mask_copy,
  output logic            field,
  output logic [3:0]      sector,

  output logic            fill_start,
  output logic [3:0]      fill_code,
  output logic [1:0]      fill_sweep,
  input  logic            first_row_ready,
  input  logic            second_row_ready,
  input  logic [15:0]     reciprocal_m,
  input  logic [5:0]      reciprocal_shift,

  output logic            load_start,
  output logic [4:0]      load_symbol,
  output logic [3:0]      load_code,
  output logic [1:0]      load_slot,
  output logic [2:0]      load_order,
  output logic            load_fresh,
  output logic            load_double,
  input  logic            load_busy,
  input  logic            load_settled,

  output logic [1:0]      y_slot,
  input  logic [23:0]     y_value,

  output logic            select_valid,
  output logic            select_first,
  output logic            select_last,
  output logic [4:0]      select_position,
  output logic [1:0]      select_null,
  output logic [1:0]      select_conjugate,
  output logic [1:0][1:0] select_slot,
  output logic [1:0][2:0] select_index,
  output logic [1:0]      select_bypass,

  output logic [23:0]     row_y,
  output logic [15:0]     row_m,
  output logic [5:0]      row_shift,
  output logic [4:0]      row_symbol,
  output logic [3:0]      row_code,
  output logic            row_final,
  output logic            row_field_end,

  input  logic            credit_available,
  output logic            credit_take,

  input  logic            wb_field_end,
  output logic            ev_field_done,
  output logic [31:0]     field_cycles
);

  localparam logic [1:0] SEGMENT_R0 = 2'd0;
  localparam logic [1:0] SEGMENT_R1 = 2'd1;
  localparam logic [1:0] SEGMENT_COLUMN = 2'd2;

  logic       issuing;
  logic       in_row;
  logic [1:0] sweep;
  logic [3:0] code;
  logic [4:0] symbol;
  logic [4:0] cycle;

  // next code
  logic [3:0] code_next;
  logic [1:0] sweep_next;
  logic       has_next;

  assign code_next = code + 4'd1;
  assign sweep_next = code == 4'd15 ? sweep + 2'd1 : sweep;
  assign has_next = !(sweep == 2'd3 && code == 4'd15);

  // field start
  assign field_start = !busy
                    && current_solvable
                    && area_full
                    && area_bank == current_bank
                    && area_field == current_next_field;

  // row start
  // The first row of a code also waits for the window load of the row
  // before it to land, because it reads that load's symbol in its first half.
  logic       parts_ready;
  logic       row_go;
  logic       issue;
  logic [4:0] index;
  logic       short_row;
  logic       row_end;

  always_comb begin
    parts_ready = 1'b1;
    if (symbol == 5'd0) begin
      parts_ready = first_row_ready && load_settled;
    end else if (symbol == 5'd1) begin
      parts_ready = second_row_ready;
    end
  end

  assign row_go = busy && issuing && !in_row && !load_busy && parts_ready
               && (sweep != 2'd3 || credit_available)
               && (sweep != 2'd0 || stream_ready);
  assign issue = in_row || row_go;
  assign index = in_row ? cycle : 5'd0;
  assign short_row = symbol == 5'd0 || symbol == 5'd21;
  assign row_end = index == (short_row ? 5'd15 : 5'd23);

  assign stream_take = row_go && sweep == 2'd0;
  assign credit_take = row_go && sweep == 2'd3;
  assign area_release = row_go && sweep == 2'd1 && code == 4'd0 && symbol == 5'd0;

  // cache fill of the next code, from the start of the last row
  assign fill_start = field_start || (row_go && symbol == 5'd21 && has_next);
  assign fill_code = field_start ? 4'd0 : code_next;
  assign fill_sweep = field_start ? 2'd0 : sweep_next;

  // window slots
  // Symbol n of a code takes slot (n + code + sweep) mod 3. A code spans 22
  // symbols, 1 mod 3, so symbols 0 and 1 of the next code follow on from 21.
  logic [1:0] slot;
  logic [1:0] slot_next;
  logic [1:0] slot_previous;
  logic [5:0] slot_sum;

  assign slot_sum = 6'(symbol) + 6'(code) + 6'(sweep);
  assign slot = 2'(slot_sum % 6'd3);
  assign slot_next = slot == 2'd2 ? 2'd0 : slot + 2'd1;
  assign slot_previous = slot == 2'd0 ? 2'd2 : slot - 2'd1;

  // window load two rows ahead
  // The load goes to the slot of symbol n-1 and reads the codes in the order
  // of this row's column products, which read that slot first.
  always_comb begin
    load_start = field_start;
    load_symbol = 5'd0;
    load_code = 4'd0;
    load_slot = 2'd0;
    load_order = 3'd0;
    load_fresh = 1'b1;
    load_double = 1'b1;
    if (!field_start) begin
      load_double = 1'b0;
      load_slot = slot_previous;
      load_order = code[3:1] + 3'd1;
      if (symbol < 5'd20) begin
        load_start = row_go;
        load_symbol = symbol + 5'd2;
        load_code = code;
        load_fresh = sweep == 2'd0;
      end else begin
        load_start = row_go && has_next;
        load_symbol = symbol - 5'd20;
        load_code = code_next;
        load_fresh = sweep_next == 2'd0;
      end
    end
  end

  // row counters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      in_row <= 1'b0;
      sweep <= 2'd0;
      code <= 4'd0;
      symbol <= 5'd0;
      cycle <= 5'd0;
    end else if (field_start) begin
      busy <= 1'b1;
      issuing <= 1'b1;
      in_row <= 1'b0;
      sweep <= 2'd0;
      code <= 4'd0;
      symbol <= 5'd0;
      cycle <= 5'd0;
    end else begin
      if (wb_field_end) begin
        busy <= 1'b0;
      end
      if (issue && row_end) begin
        in_row <= 1'b0;
        if (symbol == 5'd21) begin
          symbol <= 5'd0;
          code <= code_next;
          sweep <= sweep_next;
          issuing <= has_next;
        end else begin
          symbol <= symbol + 5'd1;
        end
      end else if (issue) begin
        in_row <= 1'b1;
        cycle <= index + 5'd1;
      end
    end
  end

  // field constants
  logic field_clk;

  jd_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_start),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    mask_copy <= cfg_mask;
    field <= area_field;
    sector <= current_sector;
  end

  assign field_done = wb_field_end;
  assign done_field = field;

  // row context
  logic       row_clk;

  assign y_slot = slot;

  jd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_go),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_y <= sweep == 2'd0 ? stream_value : y_value;
    row_m <= reciprocal_m;
    row_shift <= reciprocal_shift;
    row_symbol <= symbol;
    row_code <= code;
    row_final <= sweep == 2'd3;
    row_field_end <= sweep == 2'd3 && code == 4'd15 && symbol == 5'd21;
  end

  // product selection
  // Cycles 0-7 of a row take conj(R1) x d[n-1], 8-15 R0 x d[n] and 16-23
  // R1 x d[n+1]. Row 21 has no R1 part, and row 0 takes R1 x d[1] first and
  // then R0 x d[0]. Each MAC takes the codes of its own parity.
  logic [1:0] segment;
  logic [2:0] step;

  always_comb begin
    if (symbol == 5'd0) begin
      segment = index[3] ? SEGMENT_R0 : SEGMENT_R1;
    end else if (index[4]) begin
      segment = SEGMENT_R1;
    end else begin
      segment = index[3] ? SEGMENT_R0 : SEGMENT_COLUMN;
    end
  end

  assign step = index[2:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= issue;
      select_first <= issue && index == 5'd0;
      select_last <= issue && row_end;
    end
  end

  always_ff @(posedge clk) begin
    select_position <= {segment, step};
    for (int q = 0; q < 2; q++) begin
      select_null[q] <= segment == SEGMENT_R0 && code[0] == 1'(q) && step == code[3:1];
      select_conjugate[q] <= segment == SEGMENT_COLUMN || (segment == SEGMENT_R0 && {step, 1'(q)} < code);
      case (segment)
        SEGMENT_R0: select_slot[q] <= slot;
        SEGMENT_R1: select_slot[q] <= slot_next;
        default:    select_slot[q] <= slot_previous;
      endcase
      select_index[q] <= segment == SEGMENT_COLUMN ? step + code[3:1] + 3'd1 : step;
      select_bypass[q] <= segment == SEGMENT_COLUMN && code[0] == 1'(q) && step == 3'd7;
    end
  end

  // field time
  logic [31:0] counter;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counter <= 32'd0;
      ev_field_done <= 1'b0;
      field_cycles <= 32'd0;
    end else begin
      if (field_start) begin
        counter <= 32'd1;
      end else if (busy && counter != 32'hFFFF_FFFF) begin
        counter <= counter + 32'd1;
      end
      ev_field_done <= wb_field_end;
      if (wb_field_end) begin
        field_cycles <= counter;
      end
    end
  end

endmodule
