// Types, register map and reporting common to the solver testbenches
`timescale 1ns/1ps

package jd_tb_pkg;

  // register map
  localparam bit [15:0] ADDR_ID        = 16'h0000;
  localparam bit [15:0] ADDR_LOAD0     = 16'h0004;
  localparam bit [15:0] ADDR_MASK      = 16'h0014;
  localparam bit [15:0] ADDR_DROPS     = 16'h0020;
  localparam bit [15:0] ADDR_FIELDS    = 16'h0024;
  localparam bit [15:0] ADDR_CORR_MAX  = 16'h0030;
  localparam bit [15:0] ADDR_FIELD_MAX = 16'h0034;

  // The bench's lane count, from the define that the level's design file passes to the RTL
  // and the bench alike (2 when unset, as in the RTL)
`ifdef JD_LANES
  localparam int BENCH_LANES = `JD_LANES;
`else
  localparam int BENCH_LANES = 2;
`endif

  localparam bit [31:0] ID_BASE    = 32'h4A44_0000;
  localparam bit [15:0] MASK_RESET = 16'hFFFF;

  localparam int RECORDS_PER_FIELD = 352;
  localparam int FIELD_BEATS       = 176;
  localparam int ANTENNA_CYCLES    = 2_076;

  // budgets
  localparam int FIELD_BUDGET    = 34_500;
  localparam int CORR_BUDGET     = 17_000;
  localparam int SUBFRAME_BUDGET = 625_000;

  // loading table and mask
  typedef struct {
    bit [31:0] load [4];
    bit [15:0] mask;
  } config_t;

  // one link record
  typedef struct {
    int        first;       // beat index of the header
    int        beats;       // header and payload
    bit [3:0]  kind;
    bit [3:0]  sector;
    bit        field;
    bit [2:0]  antenna;
  } record_t;

  // The verdict is printed by the top's final block, so that it is the
  // bench's last line even when the simulator runs on to the end of the step.
  bit failed = 0;
  bit passed = 0;

  function automatic void bench_fail(string reason);
    if (!failed) $display("FAIL: %s", reason);
    failed = 1;
    $finish;
  endfunction

  function automatic void bench_pass();
    passed = 1;
    $finish;
  endfunction

  function automatic void bench_verdict();
    if (!failed && !passed) $display("FAIL: the run ended before its test finished");
    if (failed || !passed) $display("BENCH FAIL");
    else $display("BENCH PASS");
  endfunction

  function automatic string describe(bit [47:0] word);
    return $sformatf("c=%0d f=%0d k=%0d n=%0d flag=%0d I=%0d Q=%0d (%012h)",
                     word[46:43], word[42], word[36:33], word[41:37], word[32],
                     $signed(word[15:0]), $signed(word[31:16]), word);
  endfunction

  function automatic config_t reset_config();
    config_t cfg;
    foreach (cfg.load[s]) cfg.load[s] = 0;
    cfg.mask = MASK_RESET;
    return cfg;
  endfunction

  function automatic void apply_write(ref config_t cfg, input bit [15:0] addr, input bit [31:0] data);
    if (addr >= ADDR_LOAD0 && addr <= ADDR_LOAD0 + 12 && addr[1:0] == 0) cfg.load[(addr - ADDR_LOAD0) / 4] = data;
    if (addr == ADDR_MASK) cfg.mask = data[15:0];
  endfunction

  // Folder of a case. The bench's cases at two lanes are in tests/cases and those at four in
  // tests/cases/four_lanes, under the same names; the cases lanes2 to lanes4 of the LANES test
  // stay in tests/cases at any lane count.
  function automatic string case_folder(string name);
    bit lane_test = name.len() == 6 && name.substr(0, 4) == "lanes";
    if (BENCH_LANES == 4 && !lane_test) return {"tests/cases/four_lanes/", name, "/"};
    return {"tests/cases/", name, "/"};
  endfunction

  // one test case from tests/cases
  class jd_case;
    string     name;
    bit [48:0] beat [$];          // {sop, data}
    bit [47:0] expected [$];
    bit [47:0] write [$];         // {addr, data}
    int        meta [6];
    record_t   record [$];
    config_t   cfg;

    function new(string name);
      string dir = case_folder(name);
      bit [51:0] line [$];
      this.name = name;

      read_hex({dir, "link.hex"}, line);
      foreach (line[i]) beat.push_back(line[i][48:0]);
      read_hex({dir, "expect.hex"}, line);
      foreach (line[i]) expected.push_back(line[i][47:0]);
      read_hex({dir, "config.hex"}, line);
      foreach (line[i]) write.push_back(line[i][47:0]);
      read_hex({dir, "meta.hex"}, line);
      if (line.size() < 6) bench_fail($sformatf("%smeta.hex has %0d lines, 6 needed", dir, line.size()));
      foreach (meta[i]) meta[i] = int'(line[i]);

      if (beat.size() != meta[0] || expected.size() != meta[1] || write.size() != meta[2])
        bench_fail($sformatf("case %s: %0d beats, %0d records, %0d writes disagree with meta.hex",
                             name, beat.size(), expected.size(), write.size()));
      if (beat.size() == 0 || !beat[0][48])
        bench_fail($sformatf("case %s: link does not start with a header", name));

      parse_records();

      cfg = reset_config();
      foreach (write[i]) apply_write(cfg, write[i][47:32], write[i][31:0]);
    endfunction

    static function void read_hex(string path, ref bit [51:0] line [$]);
      int fd;
      bit [51:0] value;
      line.delete();
      fd = $fopen(path, "r");
      if (fd == 0) begin
        bench_fail($sformatf("cannot read %s", path));
        return;
      end
      while ($fscanf(fd, "%h", value) == 1) line.push_back(value);
      $fclose(fd);
    endfunction

    function void parse_records();
      record_t r;
      foreach (beat[i]) begin
        if (beat[i][48]) begin
          if (record.size() > 0) record[$].beats = i - record[$].first;
          r.first   = i;
          r.beats   = 0;
          r.kind    = beat[i][47:44];
          r.sector  = beat[i][43:40];
          r.field   = beat[i][39];
          r.antenna = beat[i][38:36];
          record.push_back(r);
        end
      end
      if (record.size() > 0) record[$].beats = beat.size() - record[$].first;
    endfunction

    // beats of a run of records
    function void beats_of(int first_record, int last_record, ref bit [48:0] out [$]);
      for (int r = first_record; r <= last_record && r < record.size(); r++)
        for (int i = 0; i < record[r].beats; i++) out.push_back(beat[record[r].first + i]);
    endfunction

    // first matching record, or -1
    function int find_record(int kind, int sector, int antenna_or_field);
      foreach (record[i])
        if (record[i].kind == kind && record[i].sector == sector &&
            (kind == 0 ? record[i].antenna == antenna_or_field : record[i].field == antenna_or_field))
          return i;
      return -1;
    endfunction

    function void sectors(ref int list [$]);
      bit seen [16];
      list.delete();
      foreach (record[i])
        if (record[i].kind <= 1 && !seen[record[i].sector]) begin
          seen[record[i].sector] = 1;
          list.push_back(record[i].sector);
        end
    endfunction
  endclass

  // one field under several configurations
  class expected_field;
    string     case_name;
    int        slot;
    bit [47:0] records [$][$];
    int        variant_tag [$];
    bit        alive [$];
    int        position = 0;
    longint    first_cycle = -1;
    longint    last_cycle = -1;

    function void add(bit [47:0] field [$], int tag);
      records.push_back(field);
      variant_tag.push_back(tag);
      alive.push_back(1);
    endfunction

    function bit allows(int tag);
      foreach (alive[v]) if (alive[v] && variant_tag[v] == tag) return 1;
      return 0;
    endfunction
  endclass

  // one register request
  class register_job;
    bit        we;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit        done = 0;
    bit        finished = 0;
  endclass

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_GAPS} ready_mode_t;
  typedef enum {DOWNLINK_RANDOM, DOWNLINK_PATTERN} downlink_mode_t;

  function automatic int case_lanes(string name);
    bit [51:0] line [$];
    jd_case::read_hex({case_folder(name), "meta.hex"}, line);
    if (line.size() < 6) bench_fail($sformatf("%smeta.hex is too short", case_folder(name)));
    return int'(line[5]);
  endfunction

endpackage
