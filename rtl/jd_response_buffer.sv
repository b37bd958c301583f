// Response buffer with two macros, one antenna each
//
// A response beat is held in a beat register and written as two samples on
// port A, so the buffer takes a beat every second cycle. Each macro is free,
// loading, full (loaded and waiting) or busy (owned by the correlator), and
// port A belongs to the writer while the macro is free or loading. A break
// frees the macros of the set being loaded unless the correlator owns them.

module jd_response_buffer (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             rsp_valid,
  output logic             rsp_ready,
  input  logic [47:0]      rsp_data,
  input  logic             rsp_first,
  input  logic             rsp_last,
  input  logic [3:0]       rsp_sector,
  input  logic [2:0]       rsp_antenna,
  input  logic             rsp_break,

  output logic [1:0]       macro_full,
  output logic [1:0][2:0]  macro_antenna,
  output logic [1:0][3:0]  macro_sector,
  output logic             set_started,
  input  logic [1:0]       macro_commit,
  input  logic [1:0]       macro_release,

  input  logic             read_a_request,
  input  logic             read_a_macro,
  input  logic [8:0]       read_a_address,
  input  logic             read_b_request,
  input  logic             read_b_macro,
  input  logic [8:0]       read_b_address,
  output logic [1:0][23:0] read_a_data,
  output logic [1:0][23:0] read_b_data
);

  typedef enum logic [1:0] {
    FREE,
    LOADING,
    FULL,
    BUSY
  } macro_state_t;

  macro_state_t state [2];
  logic [1:0]   of_loading_set;

  // beat register
  logic        beat_valid;
  logic        beat_phase;
  logic        beat_macro;
  logic        beat_last;
  logic [7:0]  beat_index;
  logic [7:0]  write_count;
  logic [47:0] beat_data;
  logic        beat_clk;
  logic        target;
  logic        target_open;
  logic        accept;
  logic        beat_done;

  assign target = rsp_antenna[0];
  assign target_open = rsp_first ? state[target] == FREE : state[target] == LOADING;
  assign rsp_ready = target_open && (!beat_valid || beat_phase);
  assign accept = rsp_valid && rsp_ready;
  assign beat_done = beat_valid && beat_phase;
  assign set_started = accept && rsp_first && rsp_antenna == 3'd0;

  jd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= rsp_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
      beat_phase <= 1'b0;
      beat_macro <= 1'b0;
      beat_last <= 1'b0;
      beat_index <= 8'd0;
      write_count <= 8'd0;
    end else if (rsp_break) begin
      beat_valid <= 1'b0;
      beat_phase <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
      beat_phase <= 1'b0;
      beat_macro <= target;
      beat_last <= rsp_last;
      beat_index <= rsp_first ? 8'd0 : write_count;
      write_count <= rsp_first ? 8'd1 : write_count + 8'd1;
    end else if (beat_valid) begin
      beat_valid <= !beat_phase;
      beat_phase <= !beat_phase;
    end
  end

  // macro states
  for (genvar macro = 0; macro < 2; macro++) begin : g_state
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state[macro] <= FREE;
        of_loading_set[macro] <= 1'b0;
        macro_antenna[macro] <= 3'd0;
        macro_sector[macro] <= 4'd0;
      end else begin
        if (rsp_break && of_loading_set[macro] && (state[macro] == LOADING || state[macro] == FULL)) begin
          state[macro] <= FREE;
        end else if (accept && rsp_first && target == 1'(macro)) begin
          state[macro] <= LOADING;
        end else if (beat_done && beat_last && beat_macro == 1'(macro) && state[macro] == LOADING) begin
          state[macro] <= FULL;
        end else if (macro_commit[macro] && state[macro] == FULL) begin
          state[macro] <= BUSY;
        end else if (macro_release[macro] && state[macro] == BUSY) begin
          state[macro] <= FREE;
        end

        if (accept && rsp_first && target == 1'(macro)) begin
          of_loading_set[macro] <= 1'b1;
          macro_antenna[macro] <= rsp_antenna;
          macro_sector[macro] <= rsp_sector;
        end else if (set_started) begin
          of_loading_set[macro] <= 1'b0;
        end
      end
    end

    assign macro_full[macro] = state[macro] == FULL;
  end

  // macros
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic        writer_owns;
    logic        a_req;
    logic        a_we;
    logic [8:0]  a_addr;
    logic [31:0] a_wdata;
    logic [31:0] a_rdata;
    logic        b_req;
    logic [31:0] b_rdata;
    logic [15:0] unused_high;

    assign writer_owns = state[macro] == FREE || state[macro] == LOADING;
    assign a_req = writer_owns ? beat_valid && beat_macro == 1'(macro) : read_a_request && read_a_macro == 1'(macro);
    assign a_we = writer_owns;
    assign a_addr = writer_owns ? {beat_index, beat_phase} : read_a_address;
    assign a_wdata = {8'd0, beat_phase ? beat_data[47:24] : beat_data[23:0]};
    assign b_req = read_b_request && read_b_macro == 1'(macro);

    jd_sram_2p_512x32 u_macro (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .a_req   (a_req),
      .a_we    (a_we),
      .a_addr  (a_addr),
      .a_wdata (a_wdata),
      .a_rdata (a_rdata),
      .b_req   (b_req),
      .b_addr  (read_b_address),
      .b_rdata (b_rdata)
    );

    assign read_a_data[macro] = a_rdata[23:0];
    assign read_b_data[macro] = b_rdata[23:0];
    assign unused_high = {a_rdata[31:24], b_rdata[31:24]};
  end

  // invariants
  for (genvar macro = 0; macro < 2; macro++) begin : g_check
    assert property (@(posedge clk) disable iff (!core_rst_n)
      read_a_request && read_a_macro == 1'(macro) |-> state[macro] == FULL || state[macro] == BUSY);
    assert property (@(posedge clk) disable iff (!core_rst_n)
      read_b_request && read_b_macro == 1'(macro) |-> state[macro] == FULL || state[macro] == BUSY);
    assert property (@(posedge clk) disable iff (!core_rst_n)
      macro_commit[macro] |-> state[macro] == FULL);
    assert property (@(posedge clk) disable iff (!core_rst_n)
      macro_release[macro] |-> state[macro] == BUSY);
  end

  assert property (@(posedge clk) disable iff (!core_rst_n) !(rsp_break && rsp_valid));

endmodule
