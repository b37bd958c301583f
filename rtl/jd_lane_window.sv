// Register window of a sweep lane, three symbols of 16 codes in 16-bit I/Q.
// Symbols take the slots in turn, (symbol + code + sweep) mod 3, so the
// numbering runs on across code and sweep changes. During row n the load of
// symbol n+2 lands in the slot of symbol n-1, entry by entry behind the row's
// own reads of that slot, which come first in the row. MAC q reads the codes
// of parity q only, and the newest iterate of the row's own code is read from
// the write-back register.

module jd_lane_window (
  input  logic             clk,
  input  logic             scan_en,

  input  logic             load_return,
  input  logic [1:0]       load_return_slot,
  input  logic [3:0]       load_return_code,
  input  logic             load_return_zero,
  input  logic             load_return_y,
  input  logic [55:0]      read_data,

  input  logic [1:0][1:0]  select_slot,
  input  logic [1:0][2:0]  select_index,
  input  logic [1:0]       select_bypass,
  input  logic [15:0]      bypass_i,
  input  logic [15:0]      bypass_q,
  output logic [1:0][15:0] iterate_i,
  output logic [1:0][15:0] iterate_q,

  input  logic [1:0]       y_slot,
  output logic [23:0]      y_value
);

  logic [31:0] entry [3][16];
  logic [23:0] y_entry [3];
  logic [31:0] load_value;

  assign load_value = load_return_zero ? 32'd0 : read_data[55:24];

  // entries
  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    for (genvar code = 0; code < 16; code++) begin : g_code
      logic entry_clk;
      logic [31:0] value;

      jd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (load_return && load_return_slot == 2'(slot) && load_return_code == 4'(code)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= load_value;
      end

      assign entry[slot][code] = value;
    end

    logic y_clk;
    logic [23:0] y_held;

    jd_clock_gate u_y_gate (
      .clk         (clk),
      .enable      (load_return && load_return_y && load_return_slot == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (y_clk)
    );

    always_ff @(posedge y_clk) begin
      y_held <= read_data[23:0];
    end

    assign y_entry[slot] = y_held;
  end

  // Slot code 3 never occurs; it reads slot 2 to keep the multiplexers small.
  assign y_value = y_entry[y_slot[1] ? 2 : y_slot[0]];

  // operand read
  for (genvar q = 0; q < 2; q++) begin : g_mac
    logic [31:0] selected;
    logic [31:0] slot_entry [3];

    for (genvar slot = 0; slot < 3; slot++) begin : g_read
      assign slot_entry[slot] = entry[slot][{select_index[q], 1'(q)}];
    end

    assign selected = select_bypass[q] ? {bypass_q, bypass_i}
                                       : slot_entry[select_slot[q][1] ? 2 : select_slot[q][0]];

    always_ff @(posedge clk) begin
      iterate_i[q] <= selected[15:0];
      iterate_q[q] <= selected[31:16];
    end
  end

  window_slot_in_range : assert property (
    @(posedge clk)
    load_return |-> load_return_slot != 2'd3
  );

endmodule
