// Coefficient bus master with the correlator word queue
//
// The correlator pushes up to two words a cycle into the queue and never
// waits. The queue feeds a registered bus stage that holds each word until
// the addressed lane takes it, and the reciprocal unit gets that stage only
// in cycles in which the queue is empty.

module jd_coefficient_bus #(
  parameter int LANES = 4,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // queue entry {parity, final, lane[1:0], bank, accumulate, address[7:0], data[47:0]}
  input  logic [1:0]       push,
  input  logic [61:0]      push_word0,
  input  logic [61:0]      push_word1,

  input  logic             reciprocal_valid,
  output logic             reciprocal_ready,
  input  logic [1:0]       reciprocal_lane,
  input  logic             reciprocal_bank,
  input  logic [7:0]       reciprocal_address,
  input  logic [47:0]      reciprocal_data,

  output logic [LANES-1:0] cbus_valid,
  input  logic [LANES-1:0] cbus_ready,
  output logic             cbus_bank,
  output logic [7:0]       cbus_addr,
  output logic [47:0]      cbus_data,
  output logic             cbus_acc,

  output logic             queue_idle,
  output logic             reciprocal_idle,
  output logic             final_taken,
  output logic             final_parity
);

  localparam int POINTER = $clog2(DEPTH);

  // queue
  logic [61:0]        entry [DEPTH];
  logic [POINTER:0]   write_pointer;
  logic [POINTER:0]   read_pointer;
  logic [POINTER:0]   level;
  logic [POINTER-1:0] write_index;
  logic [POINTER-1:0] write_index_next;
  logic [POINTER-1:0] read_index;
  logic               queue_empty;
  logic               pop;
  logic [61:0]        head;

  assign level = write_pointer - read_pointer;
  assign queue_empty = level == '0;
  assign write_index = write_pointer[POINTER-1:0];
  assign write_index_next = write_index + 1'b1;
  assign read_index = read_pointer[POINTER-1:0];
  assign head = entry[read_index];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        first_here;
    logic        second_here;
    logic        entry_clk;
    logic [61:0] value;

    assign first_here = push[0] && write_index == POINTER'(index);
    assign second_here = push[1] && write_index_next == POINTER'(index);

    jd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= first_here ? push_word0 : push_word1;
    end

    assign entry[index] = value;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER + 1)'(push[0]) + (POINTER + 1)'(push[1]);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // bus stage
  logic        out_valid;
  logic        out_from_queue;
  logic        out_final;
  logic        out_parity;
  logic [1:0]  out_lane;
  logic        taken;
  logic        load;
  logic        load_queue;
  logic        load_reciprocal;
  logic        out_clk;

  assign taken = (cbus_valid & cbus_ready) != '0;
  assign load = !out_valid || taken;
  assign load_queue = load && !queue_empty;
  assign load_reciprocal = load && queue_empty && reciprocal_valid;
  assign pop = load_queue;
  assign reciprocal_ready = load_reciprocal;

  jd_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_queue || load_reciprocal),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (load_queue) begin
      cbus_data <= head[47:0];
      cbus_addr <= head[55:48];
      cbus_acc <= head[56];
      cbus_bank <= head[57];
    end else begin
      cbus_data <= reciprocal_data;
      cbus_addr <= reciprocal_address;
      cbus_acc <= 1'b0;
      cbus_bank <= reciprocal_bank;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      out_from_queue <= 1'b0;
      out_final <= 1'b0;
      out_parity <= 1'b0;
      out_lane <= 2'd0;
      cbus_valid <= '0;
    end else if (load) begin
      out_valid <= load_queue || load_reciprocal;
      out_from_queue <= load_queue;
      out_final <= load_queue && head[60];
      out_parity <= load_queue ? head[61] : out_parity;
      out_lane <= load_queue ? head[59:58] : reciprocal_lane;
      if (load_queue) begin
        cbus_valid <= LANES'(1) << head[59:58];
      end else if (load_reciprocal) begin
        cbus_valid <= LANES'(1) << reciprocal_lane;
      end else begin
        cbus_valid <= '0;
      end
    end
  end

  assign queue_idle = queue_empty && !(out_valid && out_from_queue);
  assign reciprocal_idle = !(out_valid && !out_from_queue);
  assign final_taken = taken && out_final;
  assign final_parity = out_parity;

  // invariants
  assert property (@(posedge clk) disable iff (!core_rst_n)
    (POINTER + 2)'(level) + (POINTER + 2)'(push[0]) + (POINTER + 2)'(push[1]) <= (POINTER + 2)'(DEPTH));
  assert property (@(posedge clk) disable iff (!core_rst_n) push[1] |-> push[0]);
  assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(cbus_valid));
  assert property (@(posedge clk) disable iff (!core_rst_n) out_valid == (cbus_valid != '0));
  assert property (@(posedge clk) disable iff (!core_rst_n) out_valid |-> int'(out_lane) < LANES);

endmodule
