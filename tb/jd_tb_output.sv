// Output link sink and scoreboard
`timescale 1ns/1ps

module jd_tb_output
  import jd_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] dm_data,
  input  logic        dm_valid,
  output logic        dm_ready
);

  ready_mode_t ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          gap_percent_per_1k = 0;
  int          gap_min = 50;
  int          gap_max = 800;
  int          stall_at_position = -1;
  int          stall_cycles = 0;

  expected_field pending [16][$];
  expected_field finished [$];
  longint      cycle = 0;
  longint      taken = 0;
  longint      first_cycle = -1;
  longint      last_cycle = -1;
  longint      longest_stall = 0;
  int          stall_left = 0;
  longint      stall_run = 0;
  bit          armed = 0;
  bit          ignore = 0;

  logic [47:0] last_data = '0;
  logic        last_stalled = 0;

  function automatic void clear();
    foreach (pending[c]) pending[c].delete();
  endfunction

  function automatic int outstanding();
    int n = 0;
    foreach (pending[c, i]) n += RECORDS_PER_FIELD - pending[c][i].position;
    return n;
  endfunction

  // expectations of a whole case
  function automatic void expect_case(jd_case data, bit [15:0] only = 16'hFFFF);
    int count [16];
    bit [47:0] field [$];
    foreach (count[c]) count[c] = 0;
    for (int i = 0; i + RECORDS_PER_FIELD <= data.expected.size(); i += RECORDS_PER_FIELD) begin
      int c = data.expected[i][46:43];
      expected_field entry;
      field.delete();
      for (int j = 0; j < RECORDS_PER_FIELD; j++) field.push_back(data.expected[i + j]);
      if (!only[c]) continue;
      entry = new;
      entry.case_name = data.name;
      entry.slot = count[c] / 2;
      entry.add(field, 0);
      pending[c].push_back(entry);
      count[c]++;
    end
    if (data.expected.size() % RECORDS_PER_FIELD != 0)
      bench_fail($sformatf("case %s: %0d expected records is not a whole number of fields",
                           data.name, data.expected.size()));
  endfunction

  function automatic void push(int sector, expected_field entry);
    pending[sector].push_back(entry);
  endfunction

  function automatic string where(string case_name, bit [47:0] word);
    return $sformatf("case %s, carrier-sector %0d, field %0d, code %0d, symbol %0d",
                     case_name, word[46:43], word[42], word[36:33], word[41:37]);
  endfunction

  function automatic void take(bit [47:0] got);
    int c = got[46:43];
    expected_field entry;
    bit match [$];
    bit any = 0;
    int first_alive = -1;

    if (pending[c].size() == 0) begin
      bench_fail($sformatf("unexpected output record at cycle %0d: %s", cycle, describe(got)));
      return;
    end
    entry = pending[c][0];
    foreach (entry.alive[v]) begin
      bit same = entry.records[v][entry.position] == got;
      if (entry.alive[v] && first_alive < 0) first_alive = v;
      match.push_back(entry.alive[v] && same);
      any |= entry.alive[v] && same;
    end
    if (!any) begin
      bit [47:0] want = entry.records[first_alive][entry.position];
      bench_fail($sformatf("%s (record %0d of the field, cycle %0d): expected %s, got %s",
                           where(entry.case_name, want), entry.position, cycle, describe(want), describe(got)));
      return;
    end
    foreach (match[v]) entry.alive[v] = match[v];
    if (entry.position == 0) entry.first_cycle = cycle;
    entry.last_cycle = cycle;
    entry.position++;
    if (entry.position == RECORDS_PER_FIELD) begin
      finished.push_back(entry);
      void'(pending[c].pop_front());
    end
  endfunction

  function automatic bit next_ready();
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_GAPS: begin
        if ($urandom_range(999) < gap_percent_per_1k) begin
          stall_left = $urandom_range(gap_max, gap_min);
          return 0;
        end
        return $urandom_range(99) < ready_percent;
      end
      default: return 1;
    endcase
  endfunction

  // A beat moves on the rising edge's own values; dm_ready is driven at the
  // falling edge, half a cycle away from the design's registers.
  bit reset_before = 0;

  initial dm_ready = 0;

  always @(posedge clk) begin
    cycle++;

    if (armed && rst_n && $isunknown(dm_valid))
      bench_fail($sformatf("dm_valid is unknown at cycle %0d", cycle));
    if (armed && !rst_n && reset_before && dm_valid !== 1'b0)
      bench_fail($sformatf("dm_valid is not 0 during the core reset at cycle %0d", cycle));

    // held beat unchanged
    if (armed && rst_n && last_stalled) begin
      if (dm_valid !== 1'b1)
        bench_fail($sformatf("dm_valid fell without dm_ready at cycle %0d", cycle));
      if (dm_data !== last_data)
        bench_fail($sformatf("dm_data changed without dm_ready at cycle %0d: %s then %s",
                             cycle, describe(last_data), describe(dm_data)));
    end

    if (armed && rst_n && dm_valid === 1'b1 && dm_ready) begin
      if ($isunknown(dm_data))
        bench_fail($sformatf("dm_data is unknown at cycle %0d", cycle));
      taken++;
      if (first_cycle < 0) first_cycle = cycle;
      last_cycle = cycle;
      if (!ignore) take(dm_data);
      if (stall_at_position >= 0 && pending[dm_data[46:43]].size() > 0 &&
          pending[dm_data[46:43]][0].position == stall_at_position)
        stall_left = stall_cycles;
    end

    last_stalled = armed && rst_n && dm_valid === 1'b1 && !dm_ready;
    last_data = dm_data;
    reset_before = !rst_n;

    if (!dm_ready) begin
      stall_run++;
      if (stall_run > longest_stall) longest_stall = stall_run;
    end else
      stall_run = 0;
  end

  always @(negedge clk) dm_ready = next_ready();

endmodule
