// Sign-off testbench of jd_solver, one test per run (+test=NAME +seed=N)
`timescale 1ns/1ps

module jd_solver_tb;
  import jd_tb_pkg::*;
  import jd_tb_model_pkg::*;

  localparam real REG_PERIOD = 20.0;

  // design's LANES, from the workload case
  int lanes = 0;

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

  jd_solver dut (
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

  string  test = "workload";
  int     seed = 1;
  real    period = 8.0;
  longint cycle = 0;
  longint watchdog_cycles = 1_000_000;
  string  phase = "start";

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 8.0;
    forever #(period / 2.0) clk = ~clk;
  end

  // The register clock's phase avoids whole and quarter nanoseconds, where
  // the bench places its own events.
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(1.3 + (phase_seed % 11) * 0.61);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // watchdog
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: %0d cycles in phase '%s', %0d records still expected, %0d beats unsent",
                           cycle, phase, out.outstanding(), link.pending.size()));
  end

  // common steps

  // Resets and other mid-cycle events fall after a rising edge and before the
  // falling edge, where the bench samples, in quarter nanoseconds.
  function automatic real core_phase();
    return $floor(period * (0.2 + 0.25 * $urandom_range(1000) / 1000.0) * 4.0) / 4.0;
  endfunction

  function automatic real reg_phase();
    return $floor(REG_PERIOD * (0.2 + 0.25 * $urandom_range(1000) / 1000.0) * 4.0) / 4.0;
  endfunction

  task automatic arm_checks();
    link.armed = 1;
    out.armed = 1;
    regs.armed = 1;
  endtask

  function automatic jd_case load_case(string name);
    jd_case data = new(name);
    if (data.meta[5] != lanes)
      bench_fail($sformatf("case %s is for LANES = %0d, the workload for %0d", name, data.meta[5], lanes));
    return data;
  endfunction

  // power-up and configuration
  task automatic start_up(jd_case data);
    #0.5;
    rst_n = 0;
    rst_reg_n = 0;
    repeat (3) @(posedge clk);
    arm_checks();
    repeat (8) @(posedge clk_reg);
    #3.0 rst_reg_n = 1;
    @(posedge clk);
    #(core_phase()) rst_n = 1;
    if (data != null) write_config(data.cfg);
    wait_fe_ready(2000);
  endtask

  task automatic write_config(config_t cfg, bit [1:0] low_bits = 2'b00);
    register_job last;
    for (int s = 0; s < 4; s++) void'(regs.post(1, (ADDR_LOAD0 + 16'(4 * s)) | 16'(low_bits), cfg.load[s]));
    last = regs.post(1, ADDR_MASK | 16'(low_bits), {16'h0, cfg.mask});
    regs.wait_job(last, "write");
  endtask

  task automatic read_config(output config_t cfg);
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      regs.read(ADDR_LOAD0 + 16'(4 * s), value);
      cfg.load[s] = value;
    end
    regs.read(ADDR_MASK, value);
    cfg.mask = value[15:0];
  endtask

  task automatic expect_config(config_t cfg, string what);
    for (int s = 0; s < 4; s++) regs.expect_read(ADDR_LOAD0 + 16'(4 * s), cfg.load[s], {"LOAD ", what});
    regs.expect_read(ADDR_MASK, {16'h0, cfg.mask}, {"MASK ", what});
  endtask

  task automatic wait_fe_ready(int limit);
    int waited = 0;
    @(negedge clk);
    while (!link.ready_seen) begin
      @(negedge clk);
      waited++;
      if (waited > limit) bench_fail($sformatf("fe_ready still 0 %0d cycles after reset", limit));
    end
  endtask

  // expected records out, then quiet
  task automatic drain(int quiet = 3000);
    while (out.outstanding() > 0 || !link.idle()) @(posedge clk);
    begin
      longint taken = out.taken;
      repeat (quiet) @(posedge clk);
      if (out.taken != taken) bench_fail("output records after the expected ones");
    end
  endtask

  task automatic check_status(int drops, int lost, int fields);
    regs.expect_read(ADDR_DROPS, {16'(lost), 16'(drops)}, "DROPS");
    regs.expect_read(ADDR_FIELDS, 32'(fields), "FIELDS");
  endtask

  task automatic check_case_status(jd_case data);
    check_status(data.meta[3], data.meta[4], data.expected.size() / RECORDS_PER_FIELD);
  endtask

  // reset pulses
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #(core_phase()) rst_n = 0;
    #(cycles * period) rst_n = 1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    @(posedge clk_reg);
    #(reg_phase()) rst_reg_n = 0;
    #(cycles * REG_PERIOD) rst_reg_n = 1;
  endtask

  // fe_ready low after the release
  task automatic check_ready_after_release(int edges);
    repeat (edges) begin
      @(negedge clk);
      if (link.ready_seen) bench_fail("fe_ready rose before the configuration could reach the core");
    end
  endtask

  // Expectations under other configurations. The bench's arithmetic must
  // first reproduce expect.hex under the case's own.
  function automatic void expect_variants(jd_case data, config_t variant [$], bit [15:0] only = 16'hFFFF);
    jd_slot slot [$];
    bit [47:0] field [$];
    int done [16];
    find_slots(data, slot);
    foreach (done[c]) done[c] = 0;
    foreach (slot[i]) begin
      if (!slot[i].complete()) bench_fail($sformatf("case %s: timeslot %0d is incomplete", data.name, i));
      slot[i].correlate();
    end
    foreach (slot[i])
      for (int f = 0; f < 2; f++) begin
        expected_field entry;
        int c = slot[i].sector;
        int at = expected_index(data, c, done[c]);
        done[c]++;
        entry = new;
        entry.case_name = data.name;
        entry.slot = i;
        slot[i].solve_field(f, data.cfg, 0, field);
        for (int j = 0; j < RECORDS_PER_FIELD; j++)
          if (field[j] != data.expected[at + j])
            bench_fail($sformatf("testbench arithmetic disagrees with expect.hex of case %s: %s against %s",
                                 data.name, describe(field[j]), describe(data.expected[at + j])));
        foreach (variant[v]) begin
          slot[i].solve_field(f, variant[v], 0, field);
          entry.add(field, v);
        end
        if (only[c]) out.push(c, entry);
      end
  endfunction

  // nth field of a sector in expect.hex
  function automatic int expected_index(jd_case data, int sector, int nth);
    for (int i = 0; i < data.expected.size(); i += RECORDS_PER_FIELD)
      if (data.expected[i][46:43] == sector) begin
        if (nth == 0) return i;
        nth--;
      end
    bench_fail($sformatf("case %s: expect.hex lacks field %0d of carrier-sector %0d", data.name, nth, sector));
    return 0;
  endfunction

  // A record of an unknown kind, then one for a carrier-sector beyond the
  // lanes. The second ends the first, so both drops are counted once it ends.
  function automatic void stray_records(ref bit [48:0] beats [$]);
    beats.push_back({1'b1, 4'd9, 4'd0, 40'h0});
    for (int i = 0; i < 5; i++) beats.push_back({1'b0, 48'h0000_0000_0001 << i});
    beats.push_back({1'b1, 4'd1, 4'(2 * lanes), 40'h12_3456_789A});
    for (int i = 0; i < FIELD_BEATS; i++) beats.push_back({1'b0, 16'(i), 32'($urandom)});
  endfunction

  // Records of one carrier-sector sent as another. The arithmetic does not
  // depend on the carrier-sector, so its expected records carry over.
  function automatic void relabel(bit [48:0] beats [$], int sector, ref bit [48:0] out [$]);
    foreach (beats[i]) out.push_back(beats[i][48] ? {beats[i][48:44], 4'(sector), beats[i][39:0]} : beats[i]);
  endfunction

  function automatic void responses_as(jd_case data, int from, int sector, ref bit [48:0] out [$],
                                       input int first = 0, input int last = 7);
    bit [48:0] beats [$];
    for (int a = first; a <= last; a++) begin
      int r = data.find_record(0, from, a);
      data.beats_of(r, r, beats);
    end
    relabel(beats, sector, out);
  endfunction

  function automatic void field_as(jd_case data, int from, int field, int sector, ref bit [48:0] out [$]);
    bit [48:0] beats [$];
    int r = data.find_record(1, from, field);
    data.beats_of(r, r, beats);
    relabel(beats, sector, out);
  endfunction

  // one field of the first timeslot of carrier-sector from, under cfg, as
  // carrier-sector sector
  function automatic void expect_field_as(jd_case data, int from, int field, config_t cfg, int sector);
    jd_slot slot [$];
    bit [47:0] records [$];
    int at = expected_index(data, from, field);
    find_slots(data, slot);
    foreach (slot[i])
      if (slot[i].sector == from) begin
        expected_field entry = new;
        slot[i].correlate();
        slot[i].solve_field(field, data.cfg, 0, records);
        foreach (records[j])
          if (records[j] != data.expected[at + j])
            bench_fail($sformatf("testbench arithmetic disagrees with expect.hex of case %s: %s against %s",
                                 data.name, describe(records[j]), describe(data.expected[at + j])));
        slot[i].sector = sector;
        slot[i].solve_field(field, cfg, 0, records);
        entry.case_name = data.name;
        entry.slot = i;
        entry.add(records, 0);
        out.push(sector, entry);
        return;
      end
    bench_fail($sformatf("case %s has no timeslot of carrier-sector %0d", data.name, from));
  endfunction

  // tests

  task automatic test_workload();
    jd_case data = load_case("workload");
    bit [31:0] corr_max, field_max;
    longint subframe;
    int served;
    watchdog_cycles = 900_000;
    out.ready_mode = READY_ALWAYS;
    link.idle_percent = 0;
    start_up(data);
    out.expect_case(data);
    phase = "subframe";
    link.send(data.beat);
    drain();
    check_case_status(data);
    regs.read(ADDR_CORR_MAX, corr_max);
    regs.read(ADDR_FIELD_MAX, field_max);
    subframe = out.last_cycle - link.first_cycle + 1;
    served = served_sectors(data, corr_max, field_max);
    $display("FIGURE subframe_cycles %0d", subframe);
    $display("FIGURE timeslot_cycles %0d", corr_max);
    $display("FIGURE field_cycles %0d", field_max);
    // The two-lane levels' record has no such figure, so their output stays as it was.
    if (BENCH_LANES != 2) $display("FIGURE carrier_sectors %0d", served);
    $display("%0d carrier-sectors served within every rate", served);
    if (corr_max == 0 || corr_max > CORR_BUDGET)
      bench_fail($sformatf("CORR_MAX %0d is outside 1 to %0d", corr_max, CORR_BUDGET));
    if (field_max == 0 || field_max > FIELD_BUDGET)
      bench_fail($sformatf("FIELD_MAX %0d is outside 1 to %0d", field_max, FIELD_BUDGET));
    if (subframe > SUBFRAME_BUDGET)
      bench_fail($sformatf("subframe took %0d cycles, over %0d", subframe, SUBFRAME_BUDGET));
    if (served < 2 * lanes)
      bench_fail($sformatf("%0d carrier-sectors served within every rate, fewer than the %0d of LANES = %0d",
                           served, 2 * lanes, lanes));
  endtask

  // Carrier-sectors that the workload run served within every rate: each of
  // their timeslots was solved and its two fields left the block whole within
  // one subframe of the first link beat, and no timeslot's correlation and no
  // field took longer than its budget. A run over a budget serves none.
  function automatic int served_sectors(jd_case data, bit [31:0] corr_max, bit [31:0] field_max);
    int sent [16];
    int solved [16];
    bit late [16];
    int served = 0;
    foreach (sent[c]) begin
      sent[c] = 0;
      solved[c] = 0;
      late[c] = 0;
    end
    for (int i = 0; i < data.expected.size(); i += RECORDS_PER_FIELD) sent[data.expected[i][46:43]]++;
    foreach (out.finished[i]) begin
      expected_field entry = out.finished[i];
      int c = entry.records[0][0][46:43];
      if (entry.case_name != data.name) continue;
      solved[c]++;
      if (entry.last_cycle - link.first_cycle + 1 > SUBFRAME_BUDGET) late[c] = 1;
    end
    if (corr_max == 0 || corr_max > CORR_BUDGET || field_max == 0 || field_max > FIELD_BUDGET) return 0;
    foreach (sent[c])
      if (sent[c] > 0 && solved[c] == sent[c] && !late[c]) served++;
    return served;
  endfunction

  task automatic test_backpressure();
    jd_case data = load_case("short");
    watchdog_cycles = 500_000;
    link.idle_percent = 30;
    link.may_withdraw = 1;
    out.ready_mode = READY_GAPS;
    out.ready_percent = 70;
    out.gap_percent_per_1k = 2;
    out.gap_min = 20;
    out.gap_max = 600;
    out.stall_at_position = 100 + $urandom_range(150);
    out.stall_cycles = 2000 + $urandom_range(600);
    start_up(data);
    out.expect_case(data);
    phase = "traffic";
    link.send(data.beat);
    drain();
    check_case_status(data);
    if (out.longest_stall < 2000)
      bench_fail($sformatf("longest dm_ready gap was only %0d cycles", out.longest_stall));
    $display("longest dm_ready gap %0d cycles", out.longest_stall);
  endtask

  // core reset alone, mid-record
  task automatic test_reset_core();
    jd_case data = load_case("short");
    int list [$];
    int first_record [16];
    int cut, cut_beat, drops;
    bit [15:0] after;
    bit [48:0] beats [$];
    watchdog_cycles = 700_000;
    link.idle_percent = 5;
    out.ready_mode = READY_RANDOM;
    out.ready_percent = 90;
    data.sectors(list);
    if (list.size() < 2) bench_fail("case short needs two carrier-sectors");
    start_up(data);

    // cut in antenna 3 of the first carrier-sector
    phase = "cut in a response record";
    cut = data.find_record(0, list[0], 3);
    cut_beat = data.record[cut].first + 1 + 60 + $urandom_range(120);
    link.send(data.beat);
    while (link.accepted < cut_beat) @(posedge clk);
    core_reset_with_traffic(0, beats);
    foreach (first_record[c]) first_record[c] = -1;
    foreach (data.record[r])
      if (data.record[r].kind <= 1 && first_record[data.record[r].sector] < 0)
        first_record[data.record[r].sector] = r;
    after = '0;
    foreach (list[i]) if (first_record[list[i]] > cut) after[list[i]] = 1;
    if (after == 0) bench_fail("case short has no carrier-sector after the cut");

    // The rest of the cut antenna reaches the input unit after the release as
    // one run outside a record, which counts one drop.
    drops = 1;
    for (int r = cut + 1; r < data.record.size(); r++)
      if (!after[data.record[r].sector]) drops++;
    out.expect_case(data, after);
    drain();
    check_status(drops, 0, out.finished.size());

    // cut in a field record, new stream at once
    phase = "cut in a field record";
    out.finished.delete();
    cut = data.find_record(1, list[1], 0);
    cut_beat = data.record[cut].first + 1 + 20 + $urandom_range(120);
    link.new_stream();
    out.expect_case(data);
    link.send(data.beat);
    while (link.accepted < cut_beat) @(posedge clk);
    beats = data.beat;
    core_reset_with_traffic(1, beats);
    out.clear();
    out.expect_case(data);
    phase = "after the cuts";
    drain();
    check_case_status(data);
  endtask

  // Core reset while the register port works. With restart set, the front
  // end starts the given stream in the first cycle after the release.
  task automatic core_reset_with_traffic(bit restart, bit [48:0] beats [$]);
    int length = 60 + $urandom_range(40);
    config_t cfg;
    @(posedge clk);
    #(core_phase()) rst_n = 0;
    out.clear();
    fork
      begin
        #(length * period);
        rst_n = 1;
        if (restart) link.restart(beats);
        check_ready_after_release(2);
      end
      begin
        regs.expect_read(ADDR_ID, ID_BASE | lanes, "ID in core reset");
        read_config(cfg);
        if (rst_n) bench_fail("register reads did not finish within the core reset");
        regs.write(ADDR_MASK, {16'h0, cfg.mask});
        regs.expect_read(ADDR_MASK, {16'h0, cfg.mask}, "in core reset");
      end
    join
  endtask

  // register port reset alone
  task automatic test_reset_reg();
    jd_case data = load_case("short");
    config_t variant [$];
    config_t cfg, run_cfg;
    int list [$];
    longint reset_start, reset_end;
    bit [31:0] unused;
    bit done;
    watchdog_cycles = 500_000;
    link.idle_percent = 10;
    out.ready_mode = READY_RANDOM;
    out.ready_percent = 80;
    data.sectors(list);
    if (list.size() < 2) bench_fail("case short needs two carrier-sectors");

    // case and reset tables, each with mask 5AF0 and the reset mask
    run_cfg = data.cfg;
    run_cfg.mask = 16'h5AF0;
    variant.push_back(run_cfg);
    cfg = run_cfg;
    cfg.mask = MASK_RESET;
    variant.push_back(cfg);
    cfg = reset_config();
    cfg.mask = run_cfg.mask;
    variant.push_back(cfg);
    variant.push_back(reset_config());
    expect_variants(data, variant);

    start_up(data);
    write_config(run_cfg);
    phase = "traffic";
    link.send(data.beat);
    while (link.accepted < data.record[data.find_record(0, list[1], 2)].first + 50) @(posedge clk);

    // reset in a status read
    phase = "reset in a read";
    reset_start = cycle;
    @(posedge clk_reg);
    fork
      regs.access(0, ADDR_DROPS, '0, unused, done);
      begin
        repeat (1 + $urandom_range(2)) @(posedge clk_reg);
        #(reg_phase()) rst_reg_n = 0;
        #((4 + $urandom_range(6)) * REG_PERIOD) rst_reg_n = 1;
      end
    join
    first_access_after_reg_reset();
    expect_config(reset_config(), "after the port reset");
    regs.expect_read(ADDR_ID, ID_BASE | lanes, "ID");

    // reset in a mask write
    phase = "reset in a write";
    repeat (100 + $urandom_range(200)) @(posedge clk_reg);
    @(posedge clk_reg);
    fork
      regs.access(1, ADDR_MASK, 32'h0000_5A5A, unused, done);
      begin
        @(posedge clk_reg);
        #(reg_phase()) rst_reg_n = 0;
        #((4 + $urandom_range(6)) * REG_PERIOD) rst_reg_n = 1;
      end
    join
    first_access_after_reg_reset();
    expect_config(reset_config(), "after the port reset");
    reset_end = cycle;

    phase = "traffic after the port resets";
    drain();
    check_case_status(data);

    // Fields begun before the first reset keep the written mask, and those
    // sent well after the second use the reset values.
    foreach (out.finished[i]) begin
      expected_field entry = out.finished[i];
      bit [47:0] head = entry.records[0][0];
      int record = data.find_record(1, head[46:43], head[42]);
      longint header = link.header_cycle[record];
      if (entry.first_cycle < reset_start && !(entry.allows(0) || entry.allows(2)))
        bench_fail($sformatf("carrier-sector %0d field %0d began before the port reset but lost the written mask",
                             head[46:43], head[42]));
      if (header > reset_end + 200 && !(entry.allows(1) || entry.allows(3)))
        bench_fail($sformatf("carrier-sector %0d field %0d came after the port reset but did not use the reset mask",
                             head[46:43], head[42]));
    end
    check_tables(data, reset_start, reset_end + 200, 2);
    show_variants('{"case table, mask 5AF0", "case table, reset mask", "reset table, mask 5AF0",
                    "reset table and mask"});
  endtask

  // variants each field still matches
  function automatic void show_variants(string label [4]);
    foreach (out.finished[i]) begin
      expected_field entry = out.finished[i];
      string text = "";
      foreach (label[t]) if (entry.allows(t)) text = {text, text == "" ? "" : " or ", label[t]};
      $display("carrier-sector %0d field %0d: %s", entry.records[0][0][46:43], entry.records[0][0][42], text);
    end
  endfunction

  // MASK read in the first cycle after release
  task automatic first_access_after_reg_reset();
    bit [31:0] value;
    bit done;
    regs.access(0, ADDR_MASK, '0, value, done, 1);
    if (!done || value !== {16'h0, MASK_RESET})
      bench_fail($sformatf("first access after the port reset: MASK 0x%08h, expected 0x%08h",
                           value, {16'h0, MASK_RESET}));
  endtask

  // Each timeslot's two fields agree on one loading table. A timeslot whose
  // output began before cycle early used table 0, and one whose last response
  // was sent after cycle late used the table of variant tag second_table.
  task automatic check_tables(jd_case data, longint early, longint late, int second_table);
    jd_slot slot [$];
    find_slots(data, slot);
    foreach (slot[i]) begin
      bit ok0 = 1, ok1 = 1;
      expected_field entry [2];
      int found = 0;
      foreach (out.finished[j])
        if (out.finished[j].slot == i && out.finished[j].case_name == data.name && found < 2)
          entry[found++] = out.finished[j];
      if (found < 2) continue;
      ok0 = (entry[0].allows(0) || entry[0].allows(1)) && (entry[1].allows(0) || entry[1].allows(1));
      ok1 = (entry[0].allows(second_table) || entry[0].allows(second_table + 1)) &&
            (entry[1].allows(second_table) || entry[1].allows(second_table + 1));
      if (!ok0 && !ok1)
        bench_fail($sformatf("timeslot %0d of carrier-sector %0d mixes loading tables across its fields",
                             i, slot[i].sector));
      if (entry[0].first_cycle < early && !ok0)
        bench_fail($sformatf("carrier-sector %0d began output before the change but lost its loading table",
                             slot[i].sector));
      if (link.header_cycle[slot[i].response_record[7]] > late && !ok1)
        bench_fail($sformatf("carrier-sector %0d was sent after the change but kept the old loading table",
                             slot[i].sector));
    end
  endtask

  // Minimum-length resets, alone and together, swept over the cycles of a
  // configuration write. Each is followed by an access in the first register
  // cycle after release and a short traffic check through DROPS. Core resets
  // are then swept over a status read, and the run closes with traffic that
  // loses 16 fields.
  task automatic test_reset_min();
    jd_case data = load_case("short");
    config_t cfg;
    int list [$];
    int window, drops = 0;
    int answered_early = 0;
    bit [48:0] stray [$];
    bit [48:0] unknown_kind [$];
    bit [48:0] beats [$];
    watchdog_cycles = 300_000;
    link.idle_percent = 5;
    out.ready_mode = READY_RANDOM;
    out.ready_percent = 90;
    data.sectors(list);
    start_up(data);

    // random start state, judged by protocol only
    phase = "random start";
    out.ignore = 1;
    link.send(data.beat);
    repeat (1000 + $urandom_range(30000)) @(posedge clk);

    // window from the write's own length
    regs.longest_wait = 0;
    regs.write(ADDR_MASK, {16'h0, data.cfg.mask});
    window = int'((regs.longest_wait + 12) * REG_PERIOD / period) + 1;
    $display("sweeping %0d core cycles over a configuration write", window);

    phase = "sweep";
    stray_records(stray);
    for (int step = 0; step < window; step++)
      for (int kind = 0; kind < 3; kind++) begin
        bit core = kind != 1;
        bit port = kind != 0;
        bit [15:0] mask = 16'($urandom);
        string what = core && port ? "double reset" : core ? "core reset" : "port reset";
        bit [31:0] value, unused;
        bit done, write_done;
        @(posedge clk_reg);
        fork
          regs.access(1, ADDR_MASK, {16'h0, mask}, unused, write_done);
          begin
            #(step * period + $urandom_range(7) + 0.37);
            if (core) rst_n = 0;
            if (port) rst_reg_n = 0;
            if (core) begin
              link.flush();
              out.clear();
            end
            fork
              if (core) #(4 * period) rst_n = 1;
              if (port) #(4 * REG_PERIOD) rst_reg_n = 1;
            join
            regs.access(0, ADDR_MASK, '0, value, done, 1);
            if (!done || value !== {16'h0, port ? MASK_RESET : mask})
              bench_fail($sformatf("first access after the %s at step %0d: MASK 0x%08h, expected 0x%08h",
                                   what, step, value, {16'h0, port ? MASK_RESET : mask}));
          end
        join
        if (core) begin
          out.ignore = 0;
          drops = 0;
        end
        wait_fe_ready(3000);
        link.restart(stray);
        while (!link.idle()) @(posedge clk);
        repeat (20) @(posedge clk);
        drops += 2;
        regs.expect_read(ADDR_DROPS, 32'(drops), $sformatf("after the %s at step %0d", what, step));
      end

    // Core resets swept over a DROPS read. A read that is answered while the
    // core is still in reset can only carry the snapshot taken before it.
    phase = "core resets in status reads";
    unknown_kind.push_back({1'b1, 4'd9, 44'h0});
    for (int step = 0; step < 18; step++) begin
      bit [31:0] value;
      bit done;
      realtime released_at = 0;
      wait_fe_ready(3000);
      link.restart(unknown_kind);
      drops++;
      repeat (20) @(posedge clk);
      @(posedge clk_reg);
      #(reg_phase());
      fork
        regs.access(0, ADDR_DROPS, '0, value, done, 1);
        begin
          repeat (step) @(posedge clk);
          #(core_phase()) rst_n = 0;
          link.flush();
          out.clear();
          #(24 * period) rst_n = 1;
          released_at = $realtime;
        end
      join
      if (!done) bench_fail($sformatf("DROPS read at step %0d cut off", step));
      if (regs.last_ack_time < released_at) begin
        answered_early++;
        if (value !== 32'(drops))
          bench_fail($sformatf("DROPS read answered before the core left reset at step %0d: 0x%08h, expected 0x%08h",
                               step, value, 32'(drops)));
      end else if (value !== 32'(drops) && value !== 0)
        bench_fail($sformatf("DROPS read over a core reset at step %0d: 0x%08h, expected 0x%08h or 0",
                             step, value, 32'(drops)));
      drops = 0;
    end
    $display("%0d of 18 status reads answered before the core left reset", answered_early);
    if (answered_early == 0) bench_fail("no status read was answered before the core left reset");

    // Lane 1 solves field 0 of carrier-sector LANES + 1 while field 0 of
    // carrier-sector 1 waits in its waiting area. A stray antenna 5 of
    // LANES + 1 loses its field 1 at once, so the field 1 record after it is
    // refused and the responses of 1 lose nothing. Antenna 0 of a new
    // timeslot of LANES + 1 then loses field 1 of 1, whose waiting field 0
    // must still be solved. Lane 0 then takes seven timeslots without fields
    // and antenna 0 of an eighth, which bring the lost fields to 16 (DROPS
    // bit 20). The core must use the port's registers.
    phase = "traffic after the sweep";
    wait_fe_ready(3000);
    read_config(cfg);
    expect_field_as(data, list[0], 0, cfg, lanes + 1);
    expect_field_as(data, list[0], 0, cfg, 1);
    responses_as(data, list[0], lanes + 1, beats);
    field_as(data, list[0], 0, lanes + 1, beats);
    responses_as(data, list[0], lanes + 1, beats, 5, 5);
    field_as(data, list[0], 1, lanes + 1, beats);
    drops += 2;
    responses_as(data, list[0], 1, beats);
    field_as(data, list[0], 0, 1, beats);
    responses_as(data, list[0], lanes + 1, beats, 0, 0);
    for (int set = 0; set < 7; set++) begin
      int sector = set % 2 ? lanes : 0;
      responses_as(data, list[0], sector, beats, 0, 3);

      // Refused field records inside a set must leave the set intact.
      if (set == 2)
        for (int i = 0; i < 2; i++) begin
          beats.push_back({1'b1, 4'd1, 4'(i == 0 ? lanes + 1 : 1), 1'b1, 39'h0});
          for (int j = 0; j < FIELD_BEATS; j++) beats.push_back({1'b0, 16'(j), 32'($urandom)});
          drops++;
        end
      responses_as(data, list[0], sector, beats, 4, 7);
    end
    responses_as(data, list[0], lanes, beats, 0, 0);
    link.new_stream();
    link.send(beats);
    drain();
    check_status(drops, 16, 2);
  endtask

  // Both resets together from random points of the traffic; in one of them
  // the port reset outlasts the core reset, so fe_ready must wait for it.
  task automatic test_reset_both();
    jd_case data = load_case("short");
    watchdog_cycles = 700_000;
    link.idle_percent = 10;
    out.ready_mode = READY_RANDOM;
    out.ready_percent = 85;
    start_up(data);
    for (int episode = 0; episode < 3; episode++) begin
      int core_length = 4 + $urandom_range(40);
      int port_length = 4 + $urandom_range(16);
      phase = $sformatf("traffic before reset %0d", episode);
      out.expect_case(data);
      link.new_stream();
      link.send(data.beat);
      repeat (1500 + $urandom_range(45000)) @(posedge clk);

      phase = $sformatf("reset %0d", episode);
      @(posedge clk);
      #(core_phase());
      rst_n = 0;
      #($urandom_range(20)) rst_reg_n = 0;
      link.flush();
      out.clear();
      case (episode)
        0: fork
             #(core_length * period) rst_n = 1;
             #(port_length * REG_PERIOD) rst_reg_n = 1;
           join
        1: begin
             #(core_length * period) rst_n = 1;
             repeat (60 + $urandom_range(60)) begin
               @(negedge clk);
               if (link.ready_seen) bench_fail("fe_ready rose while the register port was still in reset");
             end
             rst_reg_n = 1;
           end
        default: begin
             #(port_length * REG_PERIOD) rst_reg_n = 1;
             #((core_length + 30) * period) rst_n = 1;
           end
      endcase
      first_access_after_reg_reset();
      expect_config(reset_config(), "after both resets");
      check_status(0, 0, 0);
      regs.expect_read(ADDR_CORR_MAX, 0, "CORR_MAX after both resets");
      regs.expect_read(ADDR_FIELD_MAX, 0, "FIELD_MAX after both resets");
      write_config(data.cfg);
      wait_fe_ready(3000);
    end

    phase = "traffic after the resets";
    out.expect_case(data);
    link.new_stream();
    link.send(data.beat);
    drain();
    check_case_status(data);
  endtask

  // With twice set, antenna 0 of the second carrier-sector is sent twice. The
  // copy breaks the set just begun while antenna 7 of the first is still in
  // the correlator, and the first must finish as usual. The copy is loaded in
  // time to follow antenna 7 without a gap, which the link's pace shows.
  task automatic test_plain(string name, int idle, int ready, bit twice = 0);
    jd_case data = load_case(name);
    bit [48:0] beats [$];
    int list [$];
    watchdog_cycles = 600_000;
    link.idle_percent = idle;
    out.ready_mode = ready >= 100 ? READY_ALWAYS : READY_RANDOM;
    out.ready_percent = ready;
    start_up(data);
    out.expect_case(data);
    phase = "traffic";
    if (twice) begin
      int r;
      data.sectors(list);
      if (list.size() < 2) bench_fail($sformatf("case %s needs two carrier-sectors", name));
      r = data.find_record(0, list[1], 0);
      data.beats_of(0, r, beats);
      data.beats_of(r, data.record.size() - 1, beats);
    end else
      beats = data.beat;
    link.send(beats);
    drain();
    check_case_status(data);
    if (twice) check_antenna_pace(data, list[0], list[1]);
  endtask

  // With the link never idle, a response header waits behind the antenna
  // before it, which waits for its half of the buffer, so from antenna 3 on
  // the link takes headers at the correlator's pace. Antennas follow each
  // other without a gap, also from antenna 7 of one set to antenna 0 of the
  // next after a break, so each header comes one antenna time after the one
  // before and one set time after the same antenna of the first set. The
  // repeated antenna 0 adds one header to the stream.
  function automatic void check_antenna_pace(jd_case data, int first, int second);
    longint taken [2][8];
    for (int a = 3; a < 8; a++) begin
      taken[0][a] = link.header_cycle[data.find_record(0, first, a)];
      taken[1][a] = link.header_cycle[data.find_record(0, second, a) + 1];
      if (taken[1][a] - taken[0][a] != 8 * ANTENNA_CYCLES)
        bench_fail($sformatf("antenna %0d of carrier-sector %0d was taken %0d cycles after that of carrier-sector %0d, expected %0d (set start after the break)",
                             a, second, taken[1][a] - taken[0][a], first, 8 * ANTENNA_CYCLES));
      for (int s = 0; s < 2 && a > 3; s++)
        if (taken[s][a] - taken[s][a - 1] != ANTENNA_CYCLES)
          bench_fail($sformatf("antenna %0d of carrier-sector %0d was taken %0d cycles after antenna %0d, expected %0d",
                               a, s ? second : first, taken[s][a] - taken[s][a - 1], a - 1, ANTENNA_CYCLES));
    end
    if (!failed)
      $display("antennas 3 to 7 of both carrier-sectors taken %0d cycles apart, %0d between the sets",
               ANTENNA_CYCLES, 8 * ANTENNA_CYCLES);
  endfunction

  // register map, then changes in flight
  task automatic test_regport();
    jd_case data = load_case("mask");
    config_t variant [$];
    config_t table_b;
    bit [15:0] unmapped [$] = '{16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0038, 16'h003C, 16'h0040,
                                16'h0044, 16'h0080, 16'h0100, 16'h0400, 16'h1000, 16'h4000, 16'h8000,
                                16'hFFFC};
    bit [15:0] read_only [5] = '{ADDR_ID, ADDR_DROPS, ADDR_FIELDS, ADDR_CORR_MAX, ADDR_FIELD_MAX};
    bit [31:0] read_only_reset [5] = '{ID_BASE | lanes, 0, 0, 0, 0};
    bit [15:0] writable [5] = '{ADDR_LOAD0, ADDR_LOAD0 + 4, ADDR_LOAD0 + 8, ADDR_LOAD0 + 12, ADDR_MASK};
    bit [31:0] load [4];
    bit [31:0] value;
    bit [48:0] unknown_kind [$];
    config_t written;
    int mask_changes = 0, table_changes = 0;
    bit traffic_done = 0;
    watchdog_cycles = 500_000;
    link.idle_percent = 5;
    out.ready_mode = READY_RANDOM;
    out.ready_percent = 95;
    repeat (6) unmapped.push_back(16'($urandom_range(16'h3FFF, 16'h000F)) << 2);
    start_up(null);

    // reset values
    phase = "reset values";
    foreach (read_only[i]) regs.expect_read(read_only[i], read_only_reset[i], "reset value");
    expect_config(reset_config(), "reset value");
    foreach (unmapped[i]) regs.expect_read(unmapped[i], 0, "unmapped");

    // address bits [1:0] ignored
    phase = "address bits 1 and 0";
    begin
      bit [31:0] load_read, id_read;
      regs.write(ADDR_LOAD0 | 16'h1, 32'h5A5A_0001);
      regs.read(ADDR_LOAD0, load_read);
      regs.read(ADDR_ID | 16'h1, id_read);
      if (load_read !== 32'h5A5A_0001 || id_read !== (ID_BASE | lanes))
        bench_fail($sformatf("LOAD0 reads 0x%08h after 0x5a5a0001 was written at 0x%04h, and ID at 0x%04h reads 0x%08h, expected 0x%08h",
                             load_read, ADDR_LOAD0 | 16'h1, ADDR_ID | 16'h1, id_read, ID_BASE | lanes));
    end
    written = reset_config();
    foreach (writable[i])
      for (int low = 1; low < 4; low++) begin
        bit [31:0] pattern = writable[i] == ADDR_MASK ? {16'h0, 16'($urandom)} : $urandom;
        regs.write(writable[i] | 16'(low), pattern);
        apply_write(written, writable[i], pattern);
        for (int other = 0; other < 4; other++)
          regs.expect_read(writable[i] | 16'(other), pattern, $sformatf("written at 0x%04h", writable[i] | 16'(low)));
      end
    foreach (unmapped[i]) regs.write(unmapped[i] | 16'($urandom_range(1, 3)), $urandom);
    foreach (unmapped[i]) regs.expect_read(unmapped[i] | 16'($urandom_range(1, 3)), 0, "unmapped");
    expect_config(written, "after unmapped writes with address bits 1 and 0 set");

    // read and write back
    phase = "read and write back";
    foreach (load[s]) load[s] = 0;
    foreach (load[s]) begin
      bit [31:0] pattern [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, $urandom};
      foreach (pattern[p]) begin
        regs.write(ADDR_LOAD0 + 16'(4 * s), pattern[p]);
        regs.expect_read(ADDR_LOAD0 + 16'(4 * s), pattern[p], "written");
      end
      load[s] = pattern[4];
    end
    foreach (load[s]) regs.expect_read(ADDR_LOAD0 + 16'(4 * s), load[s], "kept");
    begin
      bit [15:0] pattern [5] = '{16'h0000, 16'hA5A5, 16'h5A5A, 16'hFFFF, 16'($urandom)};
      foreach (pattern[p]) begin
        regs.write(ADDR_MASK, {16'($urandom), pattern[p]});
        regs.read(ADDR_MASK, value);
        if (value[15:0] !== pattern[p])
          bench_fail($sformatf("MASK reads 0x%08h after writing 0x%04h", value, pattern[p]));
      end
      foreach (load[s]) regs.expect_read(ADDR_LOAD0 + 16'(4 * s), load[s], "after MASK writes");
    end

    // writes that must be ignored
    phase = "ignored writes";
    regs.read(ADDR_MASK, value);
    foreach (read_only[i]) regs.write(read_only[i], ~read_only_reset[i]);
    foreach (unmapped[i]) regs.write(unmapped[i], $urandom);
    foreach (read_only[i]) regs.expect_read(read_only[i], read_only_reset[i], "after a write");
    foreach (unmapped[i]) regs.expect_read(unmapped[i], 0, "unmapped after a write");
    foreach (load[s]) regs.expect_read(ADDR_LOAD0 + 16'(4 * s), load[s], "after ignored writes");
    regs.expect_read(ADDR_MASK, value, "after ignored writes");

    // changes while fields are in flight
    phase = "changes in flight";
    table_b = data.cfg;
    table_b.load[3] = data.cfg.load[3] ^ 32'h0400_0000;
    variant.push_back(data.cfg);
    variant.push_back(data.cfg);
    variant[1].mask = ~data.cfg.mask;
    variant.push_back(table_b);
    variant.push_back(table_b);
    variant[3].mask = ~data.cfg.mask;
    expect_variants(data, variant);

    // The case's configuration goes in with address bits [1:0] set, so the
    // traffic shows that such writes reach the core.
    write_config(data.cfg, 2'($urandom_range(1, 3)));
    link.send(data.beat);
    fork
      begin
        drain();
        traffic_done = 1;
      end
      while (!traffic_done) begin
        int gap = 1000 + $urandom_range(5000);
        for (int i = 0; i < gap && !traffic_done; i++) @(posedge clk);
        if (traffic_done) break;
        mask_changes++;
        regs.write(ADDR_MASK, {16'h0, mask_changes % 2 ? ~data.cfg.mask : data.cfg.mask});
        if (mask_changes % 3 == 0) begin
          table_changes++;
          regs.write(ADDR_LOAD0 + 12, table_changes % 2 ? table_b.load[3] : data.cfg.load[3]);
        end
      end
    join
    check_tables(data, 0, cycle, 2);
    $display("%0d mask changes and %0d loading changes in flight", mask_changes, table_changes);
    show_variants('{"table A, mask A", "table A, mask B", "table B, mask A", "table B, mask B"});

    phase = "status";
    check_case_status(data);
    regs.read(ADDR_CORR_MAX, value);
    if (value == 0 || value > CORR_BUDGET) bench_fail($sformatf("CORR_MAX %0d after traffic", value));
    regs.read(ADDR_FIELD_MAX, value);
    if (value == 0 || value > FIELD_BUDGET) bench_fail($sformatf("FIELD_MAX %0d after traffic", value));
    regs.write(ADDR_DROPS, 32'hFFFF_FFFF);
    regs.write(ADDR_FIELDS, 32'h0);
    check_case_status(data);

    // Read-only registers with address bits [1:0] set. A record of unknown
    // kind first makes DROPS nonzero, as an unmapped read gives zero.
    phase = "read-only registers at address bits 1 and 0";
    unknown_kind.push_back({1'b1, 4'd9, 44'h0});
    link.send(unknown_kind);
    while (!link.idle()) @(posedge clk);
    repeat (20) @(posedge clk);
    check_status(data.meta[3] + 1, data.meta[4], data.expected.size() / RECORDS_PER_FIELD);
    foreach (read_only[i]) begin
      regs.read(read_only[i], value);
      for (int low = 1; low < 4; low++) begin
        regs.write(read_only[i] | 16'(low), ~value);
        regs.expect_read(read_only[i] | 16'(low), value, "read-only");
      end
    end
  endtask

  // pass-through patterns, traffic and resets
  task automatic test_passthrough();
    watchdog_cycles = 60_000;
    downlink.mode = DOWNLINK_PATTERN;
    start_up(null);
    phase = "patterns";
    repeat (193 * 4 + 50) @(posedge clk);
    phase = "random";
    downlink.mode = DOWNLINK_RANDOM;
    downlink.valid_percent = 50;
    repeat (1000) @(posedge clk);
    phase = "core reset";
    pulse_core_reset(200);
    repeat (500) @(posedge clk);
    phase = "port reset";
    pulse_reg_reset(20);
    repeat (500) @(posedge clk);
    phase = "both resets";
    fork
      pulse_core_reset(300);
      pulse_reg_reset(40);
    join
    downlink.valid_percent = 100;
    repeat (500) @(posedge clk);
    downlink.valid_percent = 0;
    repeat (500) @(posedge clk);
    if (downlink.checked < 4000 || downlink.valid_seen < 1000)
      bench_fail("too few pass-through cycles checked");
  endtask

  // The testbench's own arithmetic against every whole timeslot of the
  // cases, and against the change order's expect_revb.hex where there is one
  task automatic test_arithmetic();
    string names [$] = '{"short", "zero_code", "mask", "workload", "lanes2", "lanes3", "lanes4"};
    // At four lanes, the four-lane cases and the LANES test's case at four
    if (BENCH_LANES == 4) names = '{"short", "zero_code", "mask", "workload", "lanes4"};
    foreach (names[i]) begin
      jd_case data = new(names[i]);
      string revb_path = {case_folder(names[i]), "expect_revb.hex"};
      bit [51:0] revb [$];
      jd_slot slot [$];
      bit [47:0] field [$];
      int done [16];
      int compared = 0, compared_revb = 0;
      int fd = $fopen(revb_path, "r");
      if (fd != 0) begin
        $fclose(fd);
        jd_case::read_hex(revb_path, revb);
      end
      foreach (done[c]) done[c] = 0;
      find_slots(data, slot);
      foreach (slot[j]) begin
        int c = slot[j].sector;
        if (!slot[j].complete() || c >= 2 * data.meta[5]) continue;
        slot[j].correlate();
        for (int f = 0; f < 2; f++) begin
          int at = expected_index(data, c, done[c]++);
          slot[j].solve_field(f, data.cfg, 0, field);
          foreach (field[r])
            if (field[r] != data.expected[at + r])
              bench_fail($sformatf("case %s: testbench arithmetic gives %s, expect.hex %s",
                                   data.name, describe(field[r]), describe(data.expected[at + r])));
          compared++;
          if (revb.size() == 0) continue;
          slot[j].solve_field(f, data.cfg, 1, field);
          foreach (field[r])
            if (field[r] != revb[at + r][47:0])
              bench_fail($sformatf("case %s: testbench arithmetic gives %s, expect_revb.hex %s",
                                   data.name, describe(field[r]), describe(revb[at + r][47:0])));
          compared_revb++;
        end
      end
      if (!failed)
        $display("case %s: %0d fields agree with expect.hex, %0d with expect_revb.hex",
                 data.name, compared, compared_revb);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (BENCH_LANES != 2 && BENCH_LANES != 4)
      bench_fail($sformatf("the bench has cases for LANES = 2 and 4, not %0d", BENCH_LANES));
    lanes = case_lanes("workload");
    if (lanes != BENCH_LANES)
      bench_fail($sformatf("the workload case is for LANES = %0d, the bench for %0d", lanes, BENCH_LANES));
    regs.trace = $test$plusargs("trace_registers");
    $display("test %s, seed %0d", test, seed);
    case (test)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_min":    test_reset_min();
      "reset_both":   test_reset_both();
      "zero_code":    test_plain("zero_code", 0, 100, 1);
      "mask":         test_plain("mask", 10, 85);
      "malformed":    test_plain("malformed", 15, 75);
      "regport":      test_regport();
      "passthrough":  test_passthrough();
      "arithmetic":   test_arithmetic();
      default:        bench_fail({"unknown test ", test});
    endcase
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("%0d output records, %0d link beats, %0d register accesses, %0d pass-through cycles checked",
               out.taken, link.accepted, regs.accesses, downlink.checked);
      bench_pass();
    end
  end

  final bench_verdict();

endmodule
