// Scan shift through every chain of the final netlist
`timescale 1ns/1ps

module jd_scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 40.0;

  logic         clk = 0;
  logic         clk_reg = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         fe_ready;
  logic [47:0]  dm_data;
  logic         dm_valid;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [191:0] dl_east_data;
  logic         dl_east_valid;

  // Both resets stay released: test_mode holds the synchronized ones inactive, but the
  // synchronizers' own flops are cleared by the raw ports and could not shift.
  jd_solver dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .clk_reg       (clk_reg),
    .rst_reg_n     (1'b1),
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
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;
  always #(SHIFT_PERIOD / 2.0) clk_reg = ~clk_reg;

  int longest;
  int shortest;
  int shifts;
  int errors = 0;
  int checked = 0;
  int seed = 1;
  bit pattern [CHAINS][$];

  // Bit b of a chain enters at edge b + 1 and leaves scan_out after edge b + length.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    shortest = CHAIN_LENGTH[0];
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
    end
    shifts = 2 * longest;
    foreach (pattern[chain])
      for (int bit_index = 0; bit_index < shifts; bit_index++)
        pattern[chain].push_back(1'($urandom));
    $display("shifting %0d bits through %0d chains of %0d to %0d flops", shifts, CHAINS, shortest, longest);

    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      @(posedge clk);
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = edge_count - CHAIN_LENGTH[chain];
        if (entered >= 0) begin
          checked++;
          if (scan_out[chain] !== (pattern[chain][entered] ^ CHAIN_INVERTS[chain])) begin
            errors++;
            if (errors <= 10)
              $display("chain %0d, edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain],
                       pattern[chain][entered] ^ CHAIN_INVERTS[chain]);
          end
        end
        if (edge_count < shifts) scan_in[chain] = pattern[chain][edge_count];
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("%0d bits checked", checked);
      $display("SCAN PASS");
    end else begin
      $fatal(1, "SCAN FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
