// Control outputs of the final netlist are known after reset, from a start of X
`timescale 1ns/1ps

module jd_reset_tb;

  localparam real PERIOD = 8.0;
  localparam real REG_PERIOD = 20.0;

  logic         clk = 0;
  logic         clk_reg = 0;
  logic         rst_n;
  logic         rst_reg_n;
  logic         fe_ready;
  logic [47:0]  dm_data;
  logic         dm_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [191:0] dl_east_data;
  logic         dl_east_valid;
  logic [15:0]  scan_out;

  // Inputs idle: no beats, no requests, the output link not ready, test controls off
  jd_solver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .fe_data       (48'h0),
    .fe_sop        (1'b0),
    .fe_valid      (1'b0),
    .fe_ready      (fe_ready),
    .dm_data       (dm_data),
    .dm_valid      (dm_valid),
    .dm_ready      (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (16'h0),
    .reg_wdata     (32'h0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .dl_west_data  (192'h0),
    .dl_west_valid (1'b0),
    .dl_east_data  (dl_east_data),
    .dl_east_valid (dl_east_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // dl_east_valid is left out, since the pass-through has no reset, and scan_out carries no
  // data in functional mode.
  int unknown = 0;
  int samples = 0;

  task automatic sample(string phase);
    samples++;
    if ($isunknown({fe_ready, dm_valid, reg_ack})) begin
      unknown++;
      if (unknown <= 10)
        $display("%t %s: fe_ready %b, dm_valid %b, reg_ack %b", $realtime, phase, fe_ready, dm_valid, reg_ack);
    end
  endtask

  initial begin
    rst_n = 1'bx;
    rst_reg_n = 1'bx;
    #1.0;
    rst_n = 0;
    rst_reg_n = 0;
    repeat (4) @(posedge clk_reg);
    repeat (2) begin
      @(negedge clk);
      sample("in reset");
    end
    #3.0 rst_reg_n = 1;
    @(posedge clk);
    #2.0 rst_n = 1;
    repeat (200) begin
      @(negedge clk);
      sample("after reset");
    end

    if (unknown == 0) begin
      $display("%0d samples of fe_ready, dm_valid and reg_ack known", samples);
      $display("RESET PASS");
    end else begin
      $fatal(1, "RESET FAIL: %0d of %0d samples unknown", unknown, samples);
    end
    $finish;
  end

endmodule
