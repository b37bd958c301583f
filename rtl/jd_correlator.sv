// Correlator with response buffer, complex MACs, diagonal sums and bus master
//
// An antenna is correlated as a stream of chips, a chip being one time step of
// one 4x4 tile. While a chip runs, port A of the busy macro reads its row
// samples and port B reads the column samples of the next chip, so tile,
// antenna and carrier-sector switches carry no bubble. Each MAC keeps one
// column for the whole chip and the row sample is broadcast, so the last chip
// of a tile finishes two bus words a cycle into the queue in front of the bus.
// Diagonal tiles come first in every antenna, which lets the reciprocals of a
// carrier-sector start early in its antenna 7.

module jd_correlator #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_en,

  input  logic               rsp_valid,
  output logic               rsp_ready,
  input  logic [47:0]        rsp_data,
  input  logic               rsp_first,
  input  logic               rsp_last,
  input  logic [3:0]         rsp_sector,
  input  logic [2:0]         rsp_antenna,
  input  logic               rsp_break,

  input  logic [3:0][31:0]   cfg_load,

  output logic [LANES-1:0]   cbus_valid,
  input  logic [LANES-1:0]   cbus_ready,
  output logic               cbus_bank,
  output logic [7:0]         cbus_addr,
  output logic [47:0]        cbus_data,
  output logic               cbus_acc,

  output logic [LANES-1:0]   bank_claim,
  output logic [LANES-1:0]   bank_complete,
  output logic [LANES-1:0]   bank_abort,
  output logic               bank_sel,
  output logic [3:0]         bank_sector,
  input  logic [2*LANES-1:0] bank_empty,

  output logic               ev_corr_done,
  output logic [31:0]        corr_cycles
);

  localparam logic [1:0] KIND_PRIME = 2'd0;
  localparam logic [1:0] KIND_DIAGONAL = 2'd1;
  localparam logic [1:0] KIND_UPPER = 2'd2;
  localparam logic [1:0] KIND_LAG = 2'd3;
  localparam logic [4:0] LAST_TILE = 5'd25;

  function automatic logic [1:0] sector_lane(input logic [3:0] sector);
    return sector >= 4'(LANES) ? 2'(sector - 4'(LANES)) : sector[1:0];
  endfunction

  function automatic logic sector_bank(input logic [3:0] sector);
    return sector >= 4'(LANES);
  endfunction

  function automatic logic [3:0] lane_sector(input logic [1:0] lane, input logic bank);
    return {2'b00, lane} + (bank ? 4'(LANES) : 4'd0);
  endfunction

  function automatic logic [8:0] sample_address(input logic [3:0] code, input logic [5:0] chip);
    return {code, 5'd0} - {5'd0, code} + {3'd0, chip};
  endfunction

  // Tile order of an antenna. The four diagonal tiles come first, then the six
  // upper and sixteen lag tiles interleaved to spread the bus words. An entry
  // holds the kind, row block, column block and first bus word.
  function automatic logic [13:0] tile_entry(input logic [4:0] tile);
    case (tile)
      5'd0:    return {KIND_DIAGONAL, 2'd0, 2'd0, 8'd48};
      5'd1:    return {KIND_DIAGONAL, 2'd1, 2'd1, 8'd51};
      5'd2:    return {KIND_DIAGONAL, 2'd2, 2'd2, 8'd54};
      5'd3:    return {KIND_DIAGONAL, 2'd3, 2'd3, 8'd57};
      5'd4:    return {KIND_UPPER,    2'd0, 2'd1, 8'd0};
      5'd5:    return {KIND_LAG,      2'd0, 2'd0, 8'd60};
      5'd6:    return {KIND_LAG,      2'd0, 2'd1, 8'd68};
      5'd7:    return {KIND_LAG,      2'd0, 2'd2, 8'd76};
      5'd8:    return {KIND_UPPER,    2'd0, 2'd2, 8'd8};
      5'd9:    return {KIND_LAG,      2'd0, 2'd3, 8'd84};
      5'd10:   return {KIND_LAG,      2'd1, 2'd0, 8'd92};
      5'd11:   return {KIND_LAG,      2'd1, 2'd1, 8'd100};
      5'd12:   return {KIND_UPPER,    2'd0, 2'd3, 8'd16};
      5'd13:   return {KIND_LAG,      2'd1, 2'd2, 8'd108};
      5'd14:   return {KIND_LAG,      2'd1, 2'd3, 8'd116};
      5'd15:   return {KIND_LAG,      2'd2, 2'd0, 8'd124};
      5'd16:   return {KIND_UPPER,    2'd1, 2'd2, 8'd24};
      5'd17:   return {KIND_LAG,      2'd2, 2'd1, 8'd132};
      5'd18:   return {KIND_LAG,      2'd2, 2'd2, 8'd140};
      5'd19:   return {KIND_LAG,      2'd2, 2'd3, 8'd148};
      5'd20:   return {KIND_UPPER,    2'd1, 2'd3, 8'd32};
      5'd21:   return {KIND_LAG,      2'd3, 2'd0, 8'd156};
      5'd22:   return {KIND_LAG,      2'd3, 2'd1, 8'd164};
      5'd23:   return {KIND_UPPER,    2'd2, 2'd3, 8'd40};
      5'd24:   return {KIND_LAG,      2'd3, 2'd2, 8'd172};
      default: return {KIND_LAG,      2'd3, 2'd3, 8'd180};
    endcase
  endfunction

  // rnd(v, 14) with sat12
  function automatic logic [11:0] round_entry(input logic signed [28:0] value);
    logic signed [15:0] scaled;
    scaled = 16'((30'(value) + 30'sd8192) >>> 14);
    if (scaled > 16'sd2047) begin
      return 12'h7FF;
    end else if (scaled < -16'sd2048) begin
      return 12'h800;
    end else begin
      return scaled[11:0];
    end
  endfunction

  // one cycle of the read schedule, as it travels down the pipeline
  typedef struct packed {
    logic       row_on_a;
    logic       column_on_a;
    logic       column_on_b;
    logic [1:0] column_index;
    logic       macro_a;
    logic       macro_b;
    logic       product;
    logic [1:0] kind;
    logic [1:0] cycle;
    logic       tile_first;
    logic       tile_last;
    logic [7:0] base;
    logic [1:0] row_block;
    logic       accumulate;
    logic       hold;
    logic       final_word;
    logic [1:0] lane;
    logic       bank;
    logic       parity;
  } step_t;

  // response buffer
  logic [1:0]       macro_full;
  logic [1:0][2:0]  macro_antenna;
  logic [1:0][3:0]  macro_sector;
  logic             set_started;
  logic [1:0]       macro_commit;
  logic [1:0]       macro_release;
  logic             read_a_request;
  logic             read_a_macro;
  logic [8:0]       read_a_address;
  logic             read_b_request;
  logic             read_b_macro;
  logic [8:0]       read_b_address;
  logic [1:0][23:0] read_a_data;
  logic [1:0][23:0] read_b_data;

  jd_response_buffer u_buffer (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .rsp_first      (rsp_first),
    .rsp_last       (rsp_last),
    .rsp_sector     (rsp_sector),
    .rsp_antenna    (rsp_antenna),
    .rsp_break      (rsp_break),
    .macro_full     (macro_full),
    .macro_antenna  (macro_antenna),
    .macro_sector   (macro_sector),
    .set_started    (set_started),
    .macro_commit   (macro_commit),
    .macro_release  (macro_release),
    .read_a_request (read_a_request),
    .read_a_macro   (read_a_macro),
    .read_a_address (read_a_address),
    .read_b_request (read_b_request),
    .read_b_macro   (read_b_macro),
    .read_b_address (read_b_address),
    .read_a_data    (read_a_data),
    .read_b_data    (read_b_data)
  );

  // chip in progress
  logic       running;
  logic [1:0] chip_kind;
  logic [4:0] chip_tile;
  logic [4:0] chip_time;
  logic [1:0] chip_cycle;
  logic [2:0] chip_antenna;
  logic [1:0] chip_lane;
  logic       chip_bank;
  logic       chip_parity;
  logic       chain;

  // carrier-sector in progress
  logic       set_active;
  logic       set_broken;
  logic       set_loading;
  logic [1:0] set_lane;
  logic       set_bank;
  logic       set_parity;
  logic [2:0] set_next_antenna;

  // chip geometry
  logic [13:0] chip_entry;
  logic [1:0]  chip_row_block;
  logic [7:0]  chip_base;
  logic [1:0]  chip_last_cycle;
  logic        chip_end;
  logic        tile_done;
  logic        antenna_done;

  assign chip_entry = tile_entry(chip_tile);
  assign chip_row_block = chip_entry[11:10];
  assign chip_base = chip_entry[7:0];
  assign chip_last_cycle = chip_kind == KIND_DIAGONAL ? 2'd2 : 2'd3;
  assign chip_end = running && chip_cycle == chip_last_cycle;
  assign tile_done = chip_time == (chip_kind == KIND_LAG ? 5'd14 : 5'd30);
  assign antenna_done = chip_kind != KIND_PRIME && chip_tile == LAST_TILE && tile_done;

  // next antenna
  logic [2:0] following_antenna;
  logic       following_macro;
  logic [3:0] new_sector;
  logic [1:0] new_lane;
  logic       new_bank;
  logic       new_bank_empty;
  logic       new_set_ready;
  logic       following_ready;
  logic       commit_chain;
  logic       commit_chain_new;
  logic       idle_ready;
  logic       commit_idle;
  logic       commit_idle_new;
  logic       idle_macro;
  logic       broken_now;
  logic       pipeline_busy;
  logic       queue_idle;
  logic       abort_now;
  logic       chain_now;

  assign following_antenna = chip_antenna + 3'd1;
  assign following_macro = following_antenna[0];
  assign new_sector = macro_sector[0];
  assign new_lane = sector_lane(new_sector);
  assign new_bank = sector_bank(new_sector);
  assign new_bank_empty = (bank_empty & ((2 * LANES)'(1) << {new_lane, new_bank})) != '0;
  assign new_set_ready = macro_full[0] && macro_antenna[0] == 3'd0 && new_bank_empty;
  assign broken_now = set_broken || (rsp_break && set_loading);

  assign following_ready = chip_antenna == 3'd7 ? new_set_ready
                         : macro_full[following_macro] && macro_antenna[following_macro] == following_antenna;
  assign commit_chain = running && chip_cycle == 2'd0 && antenna_done && !broken_now && !rsp_break && following_ready;
  assign commit_chain_new = commit_chain && chip_antenna == 3'd7;
  assign chain_now = chip_cycle == 2'd0 ? commit_chain : chain;

  assign idle_macro = set_active ? set_next_antenna[0] : 1'b0;
  assign idle_ready = set_active ? !set_broken && macro_full[idle_macro] && macro_antenna[idle_macro] == set_next_antenna
                                 : new_set_ready;
  assign commit_idle = !running && !rsp_break && idle_ready;
  assign commit_idle_new = commit_idle && !set_active;
  assign abort_now = !running && set_active && set_broken && !pipeline_busy && queue_idle;

  always_comb begin
    macro_commit = 2'b00;
    macro_release = 2'b00;
    if (commit_chain) begin
      macro_commit[following_macro] = 1'b1;
    end
    if (commit_idle) begin
      macro_commit[idle_macro] = 1'b1;
    end
    if (chip_end && antenna_done) begin
      macro_release[chip_antenna[0]] = 1'b1;
    end
  end

  // next chip, whose columns are read during this one
  logic       next_valid;
  logic [4:0] next_tile;
  logic [4:0] next_time;
  logic [2:0] next_antenna;

  always_comb begin
    next_valid = 1'b1;
    next_tile = chip_tile;
    next_time = chip_time + 5'd1;
    next_antenna = chip_antenna;
    if (chip_kind == KIND_PRIME) begin
      next_tile = 5'd0;
      next_time = 5'd0;
    end else if (tile_done && chip_tile != LAST_TILE) begin
      next_tile = chip_tile + 5'd1;
      next_time = 5'd0;
    end else if (tile_done) begin
      next_valid = chain_now;
      next_tile = 5'd0;
      next_time = 5'd0;
      next_antenna = following_antenna;
    end
  end

  logic [13:0] next_entry;
  logic [1:0]  next_kind;
  logic [1:0]  next_column_block;

  assign next_entry = tile_entry(next_tile);
  assign next_kind = next_entry[13:12];
  assign next_column_block = next_kind == KIND_DIAGONAL ? next_entry[11:10] : next_entry[9:8];

  logic [17:0] unused_fields;

  assign unused_fields = {chip_entry[13:12], chip_entry[9:8], next_entry[7:0], next_antenna[2:1], macro_sector[1]};

  // read requests
  logic       row_read;
  logic       column_read;
  logic       column3_read;
  logic [5:0] row_chip;

  assign row_read = running && (chip_kind == KIND_UPPER || chip_kind == KIND_LAG);
  assign column_read = running && next_valid;
  assign column3_read = column_read && chip_kind == KIND_DIAGONAL && chip_cycle == 2'd2;
  assign row_chip = {1'b0, chip_time} + (chip_kind == KIND_LAG ? 6'd16 : 6'd0);

  assign read_a_request = row_read || column3_read;
  assign read_a_macro = row_read ? chip_antenna[0] : next_antenna[0];
  assign read_a_address = row_read ? sample_address({chip_row_block, chip_cycle}, row_chip)
                                   : sample_address({next_column_block, 2'd3}, {1'b0, next_time});
  assign read_b_request = column_read;
  assign read_b_macro = next_antenna[0];
  assign read_b_address = sample_address({next_column_block, chip_cycle}, {1'b0, next_time});

  // step issued this cycle
  step_t step_now;

  always_comb begin
    step_now.row_on_a = row_read;
    step_now.column_on_a = column3_read;
    step_now.column_on_b = column_read;
    step_now.column_index = chip_cycle;
    step_now.macro_a = read_a_macro;
    step_now.macro_b = read_b_macro;
    step_now.product = running && chip_kind != KIND_PRIME;
    step_now.kind = chip_kind;
    step_now.cycle = chip_cycle;
    step_now.tile_first = chip_time == 5'd0;
    step_now.tile_last = tile_done;
    step_now.base = chip_base;
    step_now.row_block = chip_row_block;
    step_now.accumulate = chip_antenna != 3'd0;
    step_now.hold = chip_antenna == 3'd7 && chip_kind == KIND_DIAGONAL && chip_tile == 5'd3 && tile_done;
    step_now.final_word = chip_antenna == 3'd7 && antenna_done;
    step_now.lane = chip_lane;
    step_now.bank = chip_bank;
    step_now.parity = chip_parity;
  end

  // sequencer
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      chip_kind <= KIND_PRIME;
      chip_tile <= 5'd0;
      chip_time <= 5'd0;
      chip_cycle <= 2'd0;
      chip_antenna <= 3'd0;
      chip_lane <= 2'd0;
      chip_bank <= 1'b0;
      chip_parity <= 1'b0;
      chain <= 1'b0;
      set_active <= 1'b0;
      set_broken <= 1'b0;
      set_loading <= 1'b0;
      set_lane <= 2'd0;
      set_bank <= 1'b0;
      set_parity <= 1'b0;
      set_next_antenna <= 3'd0;
    end else begin
      if (chip_cycle == 2'd0) begin
        chain <= commit_chain;
      end

      // carrier-sector
      if (commit_chain_new || commit_idle_new) begin
        set_active <= 1'b1;
        set_broken <= 1'b0;
        set_loading <= 1'b1;
        set_lane <= new_lane;
        set_bank <= new_bank;
        set_parity <= !set_parity;
      end else begin
        if (rsp_break && set_loading && set_active) begin
          set_broken <= 1'b1;
        end
        if (set_started) begin
          set_loading <= 1'b0;
        end
        if (abort_now) begin
          set_active <= 1'b0;
          set_broken <= 1'b0;
        end else if (chip_end && antenna_done && chip_antenna == 3'd7 && !chain) begin
          set_active <= 1'b0;
        end
      end
      if (chip_end && antenna_done) begin
        set_next_antenna <= following_antenna;
      end

      // chips
      if (commit_idle) begin
        running <= 1'b1;
        chip_kind <= KIND_PRIME;
        chip_cycle <= 2'd0;
        chip_antenna <= set_active ? set_next_antenna : 3'd0;
        chip_lane <= set_active ? set_lane : new_lane;
        chip_bank <= set_active ? set_bank : new_bank;
        chip_parity <= set_active ? set_parity : !set_parity;
      end else if (chip_end) begin
        chip_cycle <= 2'd0;
        if (chip_kind == KIND_PRIME) begin
          chip_tile <= 5'd0;
          chip_time <= 5'd0;
          chip_kind <= KIND_DIAGONAL;
        end else if (!tile_done) begin
          chip_time <= chip_time + 5'd1;
        end else if (chip_tile != LAST_TILE) begin
          chip_tile <= chip_tile + 5'd1;
          chip_time <= 5'd0;
          chip_kind <= next_kind;
        end else if (chain) begin
          chip_tile <= 5'd0;
          chip_time <= 5'd0;
          chip_kind <= KIND_DIAGONAL;
          chip_antenna <= following_antenna;
          chip_lane <= set_lane;
          chip_bank <= set_bank;
          chip_parity <= set_parity;
        end else begin
          running <= 1'b0;
        end
      end else if (running) begin
        chip_cycle <= chip_cycle + 2'd1;
      end
    end
  end

  // step pipeline, read data at stage 3 and results at stage 7
  step_t step [1:7];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 1; stage <= 7; stage++) begin
        step[stage] <= '0;
      end
    end else begin
      step[1] <= step_now;
      for (int stage = 2; stage <= 7; stage++) begin
        step[stage] <= step[stage - 1];
      end
    end
  end

  assign pipeline_busy = step[1].product || step[2].product || step[3].product || step[4].product ||
                         step[5].product || step[6].product || step[7].product;

  // samples
  logic [23:0] sample_a;
  logic [23:0] sample_b;
  logic        sample_clk;

  jd_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (step[3].row_on_a || step[3].column_on_a || step[3].column_on_b),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_a <= read_a_data[step[3].macro_a];
    sample_b <= read_b_data[step[3].macro_b];
  end

  // column staging
  logic [23:0] column_stage [4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic        stage_load;
    logic        stage_clk;
    logic [23:0] value;

    assign stage_load = (step[4].column_on_b && step[4].column_index == 2'(column)) ||
                        (column == 3 && step[4].column_on_a);

    jd_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      value <= step[4].column_on_b && step[4].column_index == 2'(column) ? sample_b : sample_a;
    end

    assign column_stage[column] = value;
  end

  // operands
  logic [23:0] operand_y [4];
  logic [23:0] operand_x;
  logic [23:0] operand_x0;
  logic        diagonal_step;
  logic        chip_start;

  assign diagonal_step = step[4].product && step[4].kind == KIND_DIAGONAL;
  assign chip_start = step[4].product && step[4].cycle == 2'd0;

  for (genvar column = 0; column < 4; column++) begin : g_operand_y
    logic        y_load;
    logic        y_clk;
    logic [23:0] value;

    if (column == 0) begin : g_swap
      assign y_load = chip_start || (diagonal_step && step[4].cycle == 2'd1);
    end else begin : g_plain
      assign y_load = chip_start;
    end

    jd_clock_gate u_y_gate (
      .clk         (clk),
      .enable      (y_load),
      .test_enable (scan_en),
      .gated_clk   (y_clk)
    );

    // MAC 0 squares code 3 in the second cycle of a diagonal chip
    always_ff @(posedge y_clk) begin
      value <= chip_start ? column_stage[column] : operand_y[3];
    end

    assign operand_y[column] = value;
  end

  logic x_load;
  logic x_clk;

  assign x_load = step[4].row_on_a || diagonal_step;

  jd_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (x_load),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    if (!diagonal_step) begin
      operand_x <= sample_a;
      operand_x0 <= sample_a;
    end else begin
      case (step[4].cycle)
        2'd0: begin
          operand_x <= column_stage[0];
          operand_x0 <= column_stage[0];
        end
        2'd1: begin
          operand_x <= operand_y[1];
          operand_x0 <= operand_y[3];
        end
        default: begin
          operand_x <= operand_y[2];
          operand_x0 <= operand_y[2];
        end
      endcase
    end
  end

  // MACs
  logic [3:0]         mac_valid;
  logic [3:0]         result_valid;
  logic signed [28:0] result_real [4];
  logic signed [28:0] result_imag [4];

  for (genvar mac = 0; mac < 4; mac++) begin : g_mac
    // diagonal chips leave MACs 0 and 1 idle in their third cycle
    assign mac_valid[mac] = step[5].product &&
                            (step[5].kind != KIND_DIAGONAL || step[5].cycle != 2'd2 || mac >= 2);

    jd_correlator_mac u_mac (
      .clk           (clk),
      .core_rst_n    (core_rst_n),
      .scan_en       (scan_en),
      .operand_valid (mac_valid[mac]),
      .operand_slot  (step[5].cycle),
      .operand_first (step[5].tile_first),
      .operand_last  (step[5].tile_last),
      .x             (mac == 0 ? operand_x0 : operand_x),
      .y             (operand_y[mac]),
      .result_valid  (result_valid[mac]),
      .result_real   (result_real[mac]),
      .result_imag   (result_imag[mac])
    );
  end

  // rounding and packing
  logic [23:0] rounded [4];
  logic [23:0] carried;
  logic        carry_clk;
  logic        results;
  logic        diagonal_result;
  logic [1:0]  push;
  logic [47:0] word0_data;
  logic [47:0] word1_data;
  logic [7:0]  word0_address;
  logic [7:0]  word1_address;
  logic [61:0] push_word0;
  logic [61:0] push_word1;

  for (genvar mac = 0; mac < 4; mac++) begin : g_round
    assign rounded[mac] = {round_entry(result_imag[mac]), round_entry(result_real[mac])};
  end

  assign results = step[7].product && step[7].tile_last;
  assign diagonal_result = results && step[7].kind == KIND_DIAGONAL;

  always_comb begin
    push = 2'b00;
    word0_data = {rounded[1], rounded[0]};
    word1_data = {rounded[3], rounded[2]};
    word0_address = step[7].base + {5'd0, step[7].cycle, 1'b0};
    word1_address = step[7].base + {5'd0, step[7].cycle, 1'b1};
    if (results) begin
      push = 2'b11;
    end
    if (diagonal_result) begin
      push = 2'b01;
      word0_address = step[7].base + {6'd0, step[7].cycle};
      case (step[7].cycle)
        2'd0: word0_data = {rounded[2], rounded[1]};
        2'd1: word0_data = {rounded[2], carried};
        default: word0_data = {rounded[3], carried};
      endcase
    end
  end

  jd_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (diagonal_result && step[7].cycle != 2'd2),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carried <= rounded[3];
  end

  assign push_word0 = {step[7].parity, 1'b0, step[7].lane, step[7].bank, step[7].accumulate, word0_address, word0_data};
  assign push_word1 = {step[7].parity, step[7].final_word && step[7].cycle == 2'd3, step[7].lane, step[7].bank,
                       step[7].accumulate, word1_address, word1_data};

  // diagonal sums, one adder for each position in a diagonal tile
  logic [31:0] diagonal_sum [16];
  logic [31:0] diagonal_hold [16];

  for (genvar position = 0; position < 4; position++) begin : g_diagonal
    logic        position_load;
    logic [28:0] part;
    logic [31:0] total;
    logic [31:0] base;

    if (position == 0) begin : g_first
      assign position_load = diagonal_result && step[7].cycle == 2'd0;
      assign part = result_real[0];
    end else if (position == 3) begin : g_last
      assign position_load = diagonal_result && step[7].cycle == 2'd1;
      assign part = result_real[0];
    end else begin : g_middle
      assign position_load = diagonal_result && step[7].cycle == 2'(position);
      assign part = result_real[position];
    end

    assign base = step[7].accumulate ? diagonal_sum[{step[7].row_block, 2'(position)}] : 32'd0;
    assign total = base + {3'd0, part};

    for (genvar block = 0; block < 4; block++) begin : g_block
      logic        sum_clk;
      logic [31:0] value;

      jd_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (position_load && step[7].row_block == 2'(block)),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
      );

      always_ff @(posedge sum_clk) begin
        value <= total;
      end

      assign diagonal_sum[4 * block + position] = value;
    end
  end

  // holding register, loaded once the last diagonal sum of antenna 7 is in
  logic       hold_load;
  logic       hold_clk;
  logic       reciprocal_start;
  logic [1:0] hold_lane;
  logic       hold_bank;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_load <= 1'b0;
      reciprocal_start <= 1'b0;
      hold_lane <= 2'd0;
      hold_bank <= 1'b0;
    end else begin
      hold_load <= diagonal_result && step[7].hold && step[7].cycle == 2'd2;
      reciprocal_start <= hold_load;
      if (diagonal_result && step[7].hold) begin
        hold_lane <= step[7].lane;
        hold_bank <= step[7].bank;
      end
    end
  end

  jd_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    diagonal_hold <= diagonal_sum;
  end

  logic [15:0][31:0] hold_packed;

  for (genvar code = 0; code < 16; code++) begin : g_hold
    assign hold_packed[code] = diagonal_hold[code];
  end

  // reciprocals
  logic        reciprocal_valid;
  logic        reciprocal_ready;
  logic [1:0]  reciprocal_lane;
  logic        reciprocal_bank;
  logic [7:0]  reciprocal_address;
  logic [47:0] reciprocal_data;
  logic        final_taken;
  logic        final_parity;
  logic        complete_request;
  logic        complete_grant;
  logic [1:0]  complete_lane;
  logic        complete_bank;
  logic        reciprocal_busy;
  logic        reciprocal_idle;

  jd_reciprocal u_reciprocal (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .start             (reciprocal_start),
    .start_lane        (hold_lane),
    .start_bank        (hold_bank),
    .diagonal_sums     (hold_packed),
    .cfg_load          (cfg_load),
    .coefficients_done (final_taken),
    .word_valid        (reciprocal_valid),
    .word_ready        (reciprocal_ready),
    .words_taken       (reciprocal_idle),
    .word_address      (reciprocal_address),
    .word_data         (reciprocal_data),
    .word_lane         (reciprocal_lane),
    .word_bank         (reciprocal_bank),
    .complete_request  (complete_request),
    .complete_grant    (complete_grant),
    .complete_lane     (complete_lane),
    .complete_bank     (complete_bank),
    .busy              (reciprocal_busy)
  );

  // coefficient bus
  jd_coefficient_bus #(
    .LANES (LANES),
    .DEPTH (16)
  ) u_bus (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .push               (push),
    .push_word0         (push_word0),
    .push_word1         (push_word1),
    .reciprocal_valid   (reciprocal_valid),
    .reciprocal_ready   (reciprocal_ready),
    .reciprocal_lane    (reciprocal_lane),
    .reciprocal_bank    (reciprocal_bank),
    .reciprocal_address (reciprocal_address),
    .reciprocal_data    (reciprocal_data),
    .cbus_valid         (cbus_valid),
    .cbus_ready         (cbus_ready),
    .cbus_bank          (cbus_bank),
    .cbus_addr          (cbus_addr),
    .cbus_data          (cbus_data),
    .cbus_acc           (cbus_acc),
    .queue_idle         (queue_idle),
    .reciprocal_idle    (reciprocal_idle),
    .final_taken        (final_taken),
    .final_parity       (final_parity)
  );

  // bank events, completion only when no claim or abort
  logic       claim_event;
  logic [1:0] event_lane;
  logic       event_bank;

  assign claim_event = commit_chain_new || commit_idle_new;
  assign complete_grant = complete_request && !claim_event && !abort_now;

  always_comb begin
    event_lane = complete_lane;
    event_bank = complete_bank;
    if (claim_event) begin
      event_lane = new_lane;
      event_bank = new_bank;
    end else if (abort_now) begin
      event_lane = set_lane;
      event_bank = set_bank;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_claim <= '0;
      bank_complete <= '0;
      bank_abort <= '0;
      bank_sel <= 1'b0;
      bank_sector <= 4'd0;
    end else begin
      bank_claim <= claim_event ? LANES'(1) << new_lane : '0;
      bank_abort <= abort_now ? LANES'(1) << set_lane : '0;
      bank_complete <= complete_grant ? LANES'(1) << complete_lane : '0;
      if (claim_event || abort_now || complete_grant) begin
        bank_sel <= event_bank;
        bank_sector <= lane_sector(event_lane, event_bank);
      end
    end
  end

  // correlation time of a carrier-sector, from its first read to its last bus word
  logic [31:0] cycle_count;
  logic [31:0] start_cycle [2];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cycle_count <= 32'd0;
      start_cycle[0] <= 32'd0;
      start_cycle[1] <= 32'd0;
      ev_corr_done <= 1'b0;
      corr_cycles <= 32'd0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
      if (claim_event) begin
        start_cycle[!set_parity] <= cycle_count;
      end
      ev_corr_done <= final_taken;
      if (final_taken) begin
        corr_cycles <= cycle_count - start_cycle[final_parity] + 32'd1;
      end
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!core_rst_n) claim_event |-> new_bank_empty);
  assert property (@(posedge clk) disable iff (!core_rst_n) !(claim_event && abort_now));
  assert property (@(posedge clk) disable iff (!core_rst_n) hold_load |-> !reciprocal_busy);
  assert property (@(posedge clk) disable iff (!core_rst_n) !(commit_chain && commit_idle));
  assert property (@(posedge clk) disable iff (!core_rst_n)
    step[7].product && step[7].tile_last |-> result_valid == (step[7].kind == KIND_DIAGONAL && step[7].cycle == 2'd2 ? 4'b1100 : 4'b1111));

endmodule
