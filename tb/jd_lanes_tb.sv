// Testbench of jd_solver at the LANES given on the command line, with carrier-sectors beyond the lanes
`timescale 1ns/1ps

module jd_lanes_tb;
  import jd_tb_pkg::*;

  parameter int LANES = 3;

  localparam real PERIOD = 8.0;
  localparam real REG_PERIOD = 20.0;

  logic         clk = 0;
  logic         clk_reg = 0;
  logic         rst_n = 1;
  logic         rst_reg_n = 1;
  logic [47:0]  fe_data;
  logic         fe_sop;
  logic         fe_valid;
  logic         fe_ready;
  logic [47:0]  dm_data;
  logic         dm_valid;
  logic         dm_ready;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [191:0] dl_west_data;
  logic         dl_west_valid;
  logic [191:0] dl_east_data;
  logic         dl_east_valid;
  logic [15:0]  scan_out;

  jd_solver #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .fe_data       (fe_data),
    .fe_sop        (fe_sop),
    .fe_valid      (fe_valid),
    .fe_ready      (fe_ready),
    .dm_data       (dm_data),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .dl_west_data  (dl_west_data),
    .dl_west_valid (dl_west_valid),
    .dl_east_data  (dl_east_data),
    .dl_east_valid (dl_east_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  jd_tb_link link (
    .clk      (clk),
    .rst_n    (rst_n),
    .fe_ready (fe_ready),
    .fe_data  (fe_data),
    .fe_sop   (fe_sop),
    .fe_valid (fe_valid)
  );

  jd_tb_output out (
    .clk      (clk),
    .rst_n    (rst_n),
    .dm_data  (dm_data),
    .dm_valid (dm_valid),
    .dm_ready (dm_ready)
  );

  jd_tb_regs regs (
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  jd_tb_downlink downlink (
    .clk           (clk),
    .dl_west_data  (dl_west_data),
    .dl_west_valid (dl_west_valid),
    .dl_east_data  (dl_east_data),
    .dl_east_valid (dl_east_valid)
  );

  int     seed = 1;
  longint cycle = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > 700_000)
      bench_fail($sformatf("watchdog: %0d records still expected, %0d beats unsent",
                           out.outstanding(), link.pending.size()));
  end

  initial begin
    string name;
    jd_case data;
    name = $sformatf("lanes%0d", LANES);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("LANES %0d, case %s, seed %0d", LANES, name, seed);
    data = new(name);
    if (data.meta[5] != LANES)
      bench_fail($sformatf("case %s is for LANES = %0d", name, data.meta[5]));
    link.idle_percent = 10;
    out.ready_mode = READY_RANDOM;
    out.ready_percent = 90;

    // power-up
    #0.5;
    rst_n = 0;
    rst_reg_n = 0;
    repeat (3) @(posedge clk);
    link.armed = 1;
    out.armed = 1;
    regs.armed = 1;
    repeat (8) @(posedge clk_reg);
    #3.0 rst_reg_n = 1;
    @(posedge clk);
    #2.0 rst_n = 1;
    regs.expect_read(ADDR_ID, ID_BASE | LANES, "ID");
    foreach (data.write[i]) regs.write(data.write[i][47:32], data.write[i][31:0]);

    // the case, then its drops and fields
    out.expect_case(data);
    link.send(data.beat);
    while (out.outstanding() > 0 || !link.idle()) @(posedge clk);
    repeat (3000) @(posedge clk);
    if (out.taken != data.expected.size())
      bench_fail($sformatf("%0d output records, %0d expected", out.taken, data.expected.size()));
    regs.expect_read(ADDR_DROPS, {16'(data.meta[4]), 16'(data.meta[3])}, "DROPS");
    regs.expect_read(ADDR_FIELDS, data.expected.size() / RECORDS_PER_FIELD, "FIELDS");

    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("%0d output records, %0d link beats, %0d pass-through cycles checked",
               out.taken, link.accepted, downlink.checked);
      bench_pass();
    end
  end

  final bench_verdict();

endmodule
