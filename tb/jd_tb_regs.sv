// Register port master
`timescale 1ns/1ps

module jd_tb_regs
  import jd_tb_pkg::*;
(
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  int          timeout_cycles = 4000;
  bit          armed = 0;
  longint      cycle = 0;
  longint      accesses = 0;
  int          longest_wait = 0;
  bit          trace = 0;
  realtime     last_ack_time = 0;

  // queue and request on the port
  register_job jobs [$];
  register_job current = null;
  bit          acknowledged = 0;
  bit          cut = 0;
  int          waited = 0;
  bit          last_ack = 0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  function automatic void present(register_job job);
    current = job;
    acknowledged = 0;
    cut = 0;
    waited = 0;
    reg_req   = 1;
    reg_we    = job.we;
    reg_addr  = job.addr;
    reg_wdata = job.wdata;
  endfunction

  // Kept apart from access so that the simulator reads the port's state at the
  // moment of the call (an inlined "now && current == null" was seen stale).
  function automatic bit start_now(register_job job);
    if (current != null || jobs.size() > 0) return 0;
    present(job);
    return 1;
  endfunction

  // A request starts at the next falling edge, or at once when now is set,
  // the port is free and the caller has picked a time away from the clock
  // edges. done = 0 means that the port reset cut it off.
  task automatic access(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit done, input bit now = 0);
    register_job job;
    job = new;
    job.we = we;
    job.addr = addr;
    job.wdata = wdata;
    if (!(now && start_now(job))) jobs.push_back(job);
    while (!job.finished) @(negedge clk_reg);
    rdata = job.rdata;
    done = job.done;
  endtask

  // queued without waiting, for back-to-back requests
  function automatic register_job post(bit we, bit [15:0] addr, bit [31:0] wdata);
    register_job job;
    job = new;
    job.we = we;
    job.addr = addr;
    job.wdata = wdata;
    jobs.push_back(job);
    return job;
  endfunction

  task automatic wait_job(register_job job, string what);
    while (!job.finished) @(negedge clk_reg);
    if (!job.done) bench_fail($sformatf("register %s of 0x%04h cut off", what, job.addr));
  endtask

  task automatic write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    access(1, addr, data, unused, done);
    if (!done) bench_fail($sformatf("register write of 0x%04h cut off", addr));
  endtask

  task automatic read(bit [15:0] addr, output bit [31:0] data);
    bit done;
    access(0, addr, '0, data, done);
    if (!done) bench_fail($sformatf("register read of 0x%04h cut off", addr));
  endtask

  task automatic expect_read(bit [15:0] addr, bit [31:0] want, string what = "");
    bit [31:0] got;
    read(addr, got);
    if (got !== want)
      bench_fail($sformatf("register 0x%04h%s reads 0x%08h, expected 0x%08h",
                           addr, what == "" ? "" : {" (", what, ")"}, got, want));
  endtask

  // The acknowledge is taken on the rising edge's own values and requests are
  // driven at the falling edge. A request stays up through its acknowledge
  // cycle and falls, or the next one starts, in the cycle after.
  always @(posedge clk_reg) begin
    cycle++;
    if (trace)
      $display("register cycle %0d: rst %b req %b we %b addr %h wdata %h ack %b rdata %h",
               cycle, rst_reg_n, reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata);

    if (armed && rst_reg_n && $isunknown(reg_ack))
      bench_fail($sformatf("reg_ack is unknown at register cycle %0d", cycle));
    if (armed && reg_ack === 1'b1 && (!reg_req || acknowledged))
      bench_fail($sformatf("reg_ack without a request at register cycle %0d", cycle));
    if (armed && reg_ack === 1'b1 && last_ack)
      bench_fail($sformatf("reg_ack high for two cycles at register cycle %0d", cycle));
    if (armed && reg_ack === 1'b1 && $isunknown(reg_rdata))
      bench_fail($sformatf("reg_rdata is unknown with reg_ack at register cycle %0d", cycle));
    last_ack = reg_ack === 1'b1;

    if (current != null && !acknowledged && !cut) begin
      if (!rst_reg_n)
        cut = 1;
      else if (reg_ack === 1'b1) begin
        current.rdata = reg_rdata;
        current.done = 1;
        acknowledged = 1;
        accesses++;
        last_ack_time = $realtime;
        if (waited > longest_wait) longest_wait = waited;
      end else begin
        waited++;
        if (waited > timeout_cycles)
          bench_fail($sformatf("register %s of 0x%04h has no acknowledge after %0d cycles",
                               current.we ? "write" : "read", current.addr, waited));
      end
    end
  end

  always @(negedge clk_reg) begin
    if (current != null && (acknowledged || cut || !rst_reg_n)) begin
      current.finished = 1;
      current = null;
      reg_req = 0;
    end
    if (current == null && jobs.size() > 0) present(jobs.pop_front());
  end

endmodule
