// Downlink pass-through source and checker
`timescale 1ns/1ps

module jd_tb_downlink
  import jd_tb_pkg::*;
(
  input  logic         clk,
  output logic [191:0] dl_west_data,
  output logic         dl_west_valid,
  input  logic [191:0] dl_east_data,
  input  logic         dl_east_valid
);

  downlink_mode_t mode = DOWNLINK_RANDOM;
  int             valid_percent = 50;
  longint         cycle = 0;
  longint         checked = 0;
  longint         valid_seen = 0;
  logic [192:0]   sent [2];
  int             filled = 0;
  int             pattern_step = 0;

  initial begin
    dl_west_data = '0;
    dl_west_valid = 0;
  end

  function automatic logic [191:0] random_bus();
    logic [191:0] v;
    for (int w = 0; w < 6; w++) v[32 * w +: 32] = $urandom;
    return v;
  endfunction

  // walking ones and zeros, solid, random
  function automatic logic [192:0] pattern(int step);
    int bit_index = step % 193;
    case ((step / 193) % 4)
      0: return 193'(1) << bit_index;
      1: return ~(193'(1) << bit_index);
      2: return {193{step[0]}};
      default: return {random_bus(), 1'(step[1])};
    endcase
  endfunction

  // checked and driven at the falling edge
  always @(negedge clk) begin
    logic [192:0] now_east;
    logic [192:0] next;
    cycle++;
    now_east = {dl_east_data, dl_east_valid};

    // driven two falling edges ago
    if (filled >= 2) begin
      if (now_east !== sent[1])
        bench_fail($sformatf("pass-through at cycle %0d: east valid %b data %h, expected valid %b data %h",
                             cycle, now_east[0], now_east[192:1], sent[1][0], sent[1][192:1]));
      checked++;
      if (now_east[0]) valid_seen++;
    end
    sent[1] = sent[0];

    if (mode == DOWNLINK_RANDOM)
      next = {random_bus(), 1'($urandom_range(99) < valid_percent)};
    else begin
      next = pattern(pattern_step);
      pattern_step++;
    end
    dl_west_data = next[192:1];
    dl_west_valid = next[0];
    sent[0] = next;
    if (filled < 2) filled++;
  end

endmodule
