// Coefficient banks of a sweep lane.
// A bank being filled takes the coefficient bus. A plain word is written at
// once, and an accumulated word is read, added with sat12 per component and
// written back three cycles later. A bank walks empty, filling, ready and
// solving, the banks are solved in the order they were claimed, and the bank
// being solved gives its port to the cache fill.

module jd_lane_bank_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        cbus_valid,
  output logic        cbus_ready,
  input  logic        cbus_bank,
  input  logic [7:0]  cbus_addr,
  input  logic [47:0] cbus_data,
  input  logic        cbus_acc,

  input  logic        bank_claim,
  input  logic        bank_complete,
  input  logic        bank_abort,
  input  logic        bank_sel,
  input  logic [3:0]  bank_sector,
  output logic [1:0]  bank_empty,

  input  logic        field_lost,
  input  logic        field_lost_bank,

  output logic        current_bank,
  output logic        current_solvable,
  output logic        current_next_field,
  output logic [3:0]  current_sector,
  input  logic        field_start,
  input  logic        field_done,
  input  logic        done_field,
  input  logic        sequencer_busy,

  input  logic        area_full,
  input  logic        area_bank,
  input  logic        area_field,
  input  logic [1:0]  area_holds,
  output logic        area_discard,

  input  logic        fill_request,
  input  logic [7:0]  fill_address,
  output logic [47:0] fill_data
);

  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] SOLVING = 2'd3;

  logic [1:0] state [2];
  logic [1:0] state_next [2];
  logic [1:0] lost;
  logic [1:0] next_field;
  logic [3:0] sector [2];
  logic [1:0] release_lost;
  logic [1:0] bus_idle;

  logic        take;
  logic        accumulate_valid [1:3];
  logic        accumulate_bank [1:3];
  logic [7:0]  accumulate_address [1:3];
  logic [47:0] accumulate_data [1:3];
  logic [47:0] stored_word;
  logic [47:0] sum_word;

  logic        macro_request [2];
  logic        macro_write [2];
  logic [7:0]  macro_address [2];
  logic [47:0] macro_wdata [2];
  logic [47:0] macro_rdata [2];

  function automatic logic [11:0] add_sat12(input logic [11:0] a, input logic [11:0] b);
    logic signed [12:0] total;
    total = $signed({a[11], a}) + $signed({b[11], b});
    if (total > 13'sd2047) begin
      return 12'h7FF;
    end else if (total < -13'sd2048) begin
      return 12'h800;
    end
    return total[11:0];
  endfunction

  // bus acceptance
  // The write of an accumulated word takes the port three cycles after its
  // read, so the bus is held off in exactly that cycle.
  assign cbus_ready = !accumulate_valid[3];
  assign take = cbus_valid && cbus_ready;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accumulate_valid[1] <= 1'b0;
      accumulate_valid[2] <= 1'b0;
      accumulate_valid[3] <= 1'b0;
    end else begin
      accumulate_valid[1] <= take && cbus_acc && state[cbus_bank] != SOLVING;
      accumulate_valid[2] <= accumulate_valid[1];
      accumulate_valid[3] <= accumulate_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    accumulate_bank[1] <= cbus_bank;
    accumulate_address[1] <= cbus_addr;
    accumulate_data[1] <= cbus_data;
    accumulate_bank[2] <= accumulate_bank[1];
    accumulate_address[2] <= accumulate_address[1];
    accumulate_data[2] <= accumulate_data[1];
    accumulate_bank[3] <= accumulate_bank[2];
    accumulate_address[3] <= accumulate_address[2];
    accumulate_data[3] <= accumulate_data[2];
  end

  // read-add-write sum
  assign stored_word = macro_rdata[accumulate_bank[3]];

  always_comb begin
    for (int component = 0; component < 4; component++) begin
      sum_word[12*component +: 12] = add_sat12(stored_word[12*component +: 12],
                                               accumulate_data[3][12*component +: 12]);
    end
  end

  // macro ports
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic solving;
    logic write_back;
    logic bus_word;

    assign solving = state[b] == SOLVING;
    assign write_back = accumulate_valid[3] && accumulate_bank[3] == 1'(b);
    assign bus_word = take && cbus_bank == 1'(b);

    always_comb begin
      if (solving) begin
        macro_request[b] = fill_request && current_bank == 1'(b);
        macro_write[b] = 1'b0;
        macro_address[b] = fill_address;
        macro_wdata[b] = cbus_data;
      end else if (write_back) begin
        macro_request[b] = 1'b1;
        macro_write[b] = 1'b1;
        macro_address[b] = accumulate_address[3];
        macro_wdata[b] = sum_word;
      end else begin
        macro_request[b] = bus_word;
        macro_write[b] = !cbus_acc;
        macro_address[b] = cbus_addr;
        macro_wdata[b] = cbus_data;
      end
    end

    jd_sram_1p_256x48 u_bank (
      .clk   (clk),
      .rst_n (core_rst_n),
      .req   (macro_request[b]),
      .we    (macro_write[b]),
      .addr  (macro_address[b]),
      .wdata (macro_wdata[b]),
      .rdata (macro_rdata[b])
    );

    assign bus_idle[b] = !(accumulate_valid[1] && accumulate_bank[1] == 1'(b))
                      && !(accumulate_valid[2] && accumulate_bank[2] == 1'(b))
                      && !(accumulate_valid[3] && accumulate_bank[3] == 1'(b));

    // lost banks
    // A bank whose missing field was lost is released once the lane holds
    // none of its fields, neither in the sequencer nor in the waiting area.
    assign release_lost[b] = lost[b]
                          && (state[b] == READY || state[b] == SOLVING)
                          && !(sequencer_busy && current_bank == 1'(b))
                          && !area_holds[b];

    // bank state
    always_comb begin
      state_next[b] = state[b];
      if (bank_claim && bank_sel == 1'(b) && state[b] == EMPTY) begin
        state_next[b] = FILLING;
      end else if (bank_complete && bank_sel == 1'(b) && state[b] == FILLING) begin
        state_next[b] = READY;
      end else if (bank_abort && bank_sel == 1'(b) && state[b] == FILLING) begin
        state_next[b] = EMPTY;
      end else if (field_start && current_bank == 1'(b)) begin
        state_next[b] = SOLVING;
      end else if (field_done && done_field && current_bank == 1'(b)) begin
        state_next[b] = EMPTY;
      end else if (release_lost[b]) begin
        state_next[b] = EMPTY;
      end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state[b] <= EMPTY;
        lost[b] <= 1'b0;
        next_field[b] <= 1'b0;
        sector[b] <= 4'd0;
      end else begin
        state[b] <= state_next[b];
        if (state_next[b] == EMPTY) begin
          lost[b] <= 1'b0;
        end else if (field_lost && field_lost_bank == 1'(b)) begin
          lost[b] <= 1'b1;
        end
        if (bank_claim && bank_sel == 1'(b) && state[b] == EMPTY) begin
          next_field[b] <= 1'b0;
          sector[b] <= bank_sector;
        end else if (field_done && !done_field && current_bank == 1'(b)) begin
          next_field[b] <= 1'b1;
        end
      end
    end

    assign bank_empty[b] = state[b] == EMPTY;
  end

  // claim order
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_bank <= 1'b0;
    end else if (state_next[current_bank] == EMPTY && state_next[!current_bank] != EMPTY) begin
      current_bank <= !current_bank;
    end
  end

  assign current_solvable = (state[current_bank] == READY || state[current_bank] == SOLVING)
                         && bus_idle[current_bank];
  assign current_next_field = next_field[current_bank];
  assign current_sector = sector[current_bank];
  assign fill_data = macro_rdata[current_bank];

  // records that no bank can use
  assign area_discard = area_full
                     && (state[area_bank] == EMPTY
                         || (area_bank == current_bank
                             && (state[current_bank] == READY || state[current_bank] == SOLVING)
                             && !sequencer_busy
                             && area_field != next_field[current_bank]));

  // bus protocol
  bus_targets_filling_bank : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    take |-> state[cbus_bank] == FILLING
  );

  bus_no_read_after_write_hazard : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    take |-> !(accumulate_valid[1] && accumulate_bank[1] == cbus_bank && accumulate_address[1] == cbus_addr)
          && !(accumulate_valid[2] && accumulate_bank[2] == cbus_bank && accumulate_address[2] == cbus_addr)
  );

endmodule
