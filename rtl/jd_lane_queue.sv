// Output queue of a sweep lane

module jd_lane_queue (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [47:0] push_data,

  output logic        oq_valid,
  input  logic        oq_ready,
  output logic [47:0] oq_data,

  input  logic        credit_take,
  output logic        credit_available
);

  localparam int DEPTH = 4;

  logic [2:0]  count;
  logic [2:0]  credits;
  logic        pop;
  logic [47:0] entry [DEPTH];
  logic [2:0]  push_index;

  assign pop = oq_valid && oq_ready;
  assign push_index = count - {2'd0, pop};

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        shift;
    logic        load;
    logic        entry_clk;
    logic [47:0] value;
    logic [47:0] stored;

    if (index < DEPTH - 1) begin : g_shift
      assign shift = pop && 3'(index + 1) < count;
      assign value = shift ? entry[index + 1] : push_data;
    end else begin : g_last
      assign shift = 1'b0;
      assign value = push_data;
    end

    assign load = shift || (push && push_index == 3'(index));

    jd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored <= 48'd0;
      end else begin
        stored <= value;
      end
    end

    assign entry[index] = stored;
  end

  // count and credits
  // A final-sweep row takes a credit when it starts and the credit returns when
  // its record leaves, so a row never starts without room for its record.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= 3'd0;
      credits <= 3'(DEPTH);
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
      credits <= credits - {2'd0, credit_take} + {2'd0, pop};
    end
  end

  assign oq_valid = count != 3'd0;
  assign oq_data = entry[0];
  assign credit_available = credits != 3'd0;

  queue_no_overflow : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    push |-> count < 3'(DEPTH) || pop
  );

  queue_credit_bound : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    credits <= 3'(DEPTH) && count <= 3'(DEPTH) && !(credit_take && credits == 3'd0)
  );

endmodule
