// Front-end link source
`timescale 1ns/1ps

module jd_tb_link
  import jd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_ready,
  output logic [47:0] fe_data,
  output logic        fe_sop,
  output logic        fe_valid
);

  bit [48:0] pending [$];
  int        idle_percent = 0;
  bit        may_withdraw = 0;
  bit        armed = 0;
  longint    cycle = 0;
  longint    accepted = 0;
  longint    first_cycle = -1;
  longint    last_cycle = -1;
  longint    header_cycle [$];

  // A beat moves on the rising edge's own values; the next beat is driven at
  // the falling edge, half a cycle away from the design's registers.
  bit reset_before = 0;
  bit last_moved = 0;

  // fe_ready at the last rising edge
  bit ready_seen = 0;

  initial begin
    fe_valid = 0;
    fe_sop = 0;
    fe_data = '0;
  end

  function automatic void send(bit [48:0] beats [$]);
    foreach (beats[i]) pending.push_back(beats[i]);
  endfunction

  // counts restart per stream
  function automatic void new_stream();
    accepted = 0;
    header_cycle.delete();
  endfunction

  // A new stream at once. The caller picks a time away from the clock edges,
  // so the first beat is presented at the next rising edge.
  function automatic void restart(bit [48:0] beats [$]);
    pending = beats;
    new_stream();
    present();
  endfunction

  function automatic void flush();
    pending.delete();
    fe_valid = 0;
  endfunction

  function automatic void present();
    fe_valid = pending.size() > 0;
    if (pending.size() > 0) begin
      fe_sop = pending[0][48];
      fe_data = pending[0][47:0];
    end
  endfunction

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (armed && !rst_n && reset_before && fe_ready !== 1'b0)
      bench_fail($sformatf("fe_ready is not 0 during the core reset at cycle %0d", cycle));
    if (armed && rst_n && $isunknown(fe_ready))
      bench_fail($sformatf("fe_ready is unknown at cycle %0d", cycle));

    ready_seen = fe_ready !== 1'b0;
    last_moved = rst_n && fe_valid && fe_ready === 1'b1;
    if (last_moved && pending.size() == 0)
      bench_fail("link source lost track of its beats");
    else if (last_moved) begin
      accepted++;
      if (fe_sop) header_cycle.push_back(cycle);
      if (first_cycle < 0) first_cycle = cycle;
      last_cycle = cycle;
      void'(pending.pop_front());
    end
    reset_before = !rst_n;
  end

  always @(negedge clk) begin
    if (pending.size() == 0)
      fe_valid = 0;
    else if (fe_valid && !last_moved && !may_withdraw)
      present();
    else if ($urandom_range(99) < idle_percent)
      fe_valid = 0;
    else
      present();
  end

endmodule
