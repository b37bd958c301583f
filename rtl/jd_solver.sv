// Joint-detection solver top: units, reset synchronizers, status counters.
//
// Records enter through the input unit, whose responses go to the correlator
// and whose matched-filter fields go to the owning lane. The correlator and
// its reciprocal unit fill the lanes' coefficient banks over a shared bus, and
// the lanes' results leave through the output unit. The register port runs on
// clk_reg and reaches the core only through its two handshakes.

// The four-lane levels set JD_LANES in their design files.
`ifndef JD_LANES
`define JD_LANES 2
`endif

module jd_solver #(
  parameter int LANES = `JD_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic [47:0]  fe_data,
  input  logic         fe_sop,
  input  logic         fe_valid,
  output logic         fe_ready,

  output logic [47:0]  dm_data,
  output logic         dm_valid,
  input  logic         dm_ready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic [191:0] dl_west_data,
  input  logic         dl_west_valid,
  output logic [191:0] dl_east_data,
  output logic         dl_east_valid,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(LANES + 1);

  logic                   core_rst_n;
  logic                   reg_rst_n;

  logic [3:0][31:0]       cfg_load;
  logic [15:0]            cfg_mask;
  logic                   cfg_valid;

  logic                   rsp_valid;
  logic                   rsp_ready;
  logic [47:0]            rsp_data;
  logic                   rsp_first;
  logic                   rsp_last;
  logic [3:0]             rsp_sector;
  logic [2:0]             rsp_antenna;
  logic                   rsp_break;

  logic [LANES-1:0]       mf_valid;
  logic [LANES-1:0]       mf_ready;
  logic [47:0]            mf_data;
  logic                   mf_first;
  logic                   mf_last;
  logic                   mf_bank;
  logic                   mf_field;
  logic [LANES-1:0]       mf_abort;
  logic [LANES-1:0]       wait_free;
  logic [LANES-1:0]       field_lost;
  logic                   field_lost_bank;

  logic [LANES-1:0]       cbus_valid;
  logic [LANES-1:0]       cbus_ready;
  logic                   cbus_bank;
  logic [7:0]             cbus_addr;
  logic [47:0]            cbus_data;
  logic                   cbus_acc;
  logic [LANES-1:0]       bank_claim;
  logic [LANES-1:0]       bank_complete;
  logic [LANES-1:0]       bank_abort;
  logic                   bank_sel;
  logic [3:0]             bank_sector;
  logic [2*LANES-1:0]     bank_empty;

  logic [LANES-1:0]       oq_valid;
  logic [LANES-1:0]       oq_ready;
  logic [LANES-1:0][47:0] oq_data;

  logic                   ev_drop;
  logic                   ev_lost;
  logic [LANES-1:0]       ev_field_done;
  logic [LANES-1:0][31:0] field_cycles;
  logic                   ev_corr_done;
  logic [31:0]            corr_cycles;

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // resets
  jd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  jd_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n)
  );

  // units
  jd_input_unit #(
    .LANES (LANES)
  ) u_input_unit (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .fe_data         (fe_data),
    .fe_sop          (fe_sop),
    .fe_valid        (fe_valid),
    .fe_ready        (fe_ready),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .rsp_first       (rsp_first),
    .rsp_last        (rsp_last),
    .rsp_sector      (rsp_sector),
    .rsp_antenna     (rsp_antenna),
    .rsp_break       (rsp_break),
    .mf_valid        (mf_valid),
    .mf_ready        (mf_ready),
    .mf_data         (mf_data),
    .mf_first        (mf_first),
    .mf_last         (mf_last),
    .mf_bank         (mf_bank),
    .mf_field        (mf_field),
    .mf_abort        (mf_abort),
    .wait_free       (wait_free),
    .field_lost      (field_lost),
    .field_lost_bank (field_lost_bank),
    .ev_drop         (ev_drop),
    .ev_lost         (ev_lost)
  );

  jd_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_data      (rsp_data),
    .rsp_first     (rsp_first),
    .rsp_last      (rsp_last),
    .rsp_sector    (rsp_sector),
    .rsp_antenna   (rsp_antenna),
    .rsp_break     (rsp_break),
    .cfg_load      (cfg_load),
    .cbus_valid    (cbus_valid),
    .cbus_ready    (cbus_ready),
    .cbus_bank     (cbus_bank),
    .cbus_addr     (cbus_addr),
    .cbus_data     (cbus_data),
    .cbus_acc      (cbus_acc),
    .bank_claim    (bank_claim),
    .bank_complete (bank_complete),
    .bank_abort    (bank_abort),
    .bank_sel      (bank_sel),
    .bank_sector   (bank_sector),
    .bank_empty    (bank_empty),
    .ev_corr_done  (ev_corr_done),
    .corr_cycles   (corr_cycles)
  );

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    jd_lane u_lane (
      .clk             (clk),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .cbus_valid      (cbus_valid[l]),
      .cbus_ready      (cbus_ready[l]),
      .cbus_bank       (cbus_bank),
      .cbus_addr       (cbus_addr),
      .cbus_data       (cbus_data),
      .cbus_acc        (cbus_acc),
      .bank_claim      (bank_claim[l]),
      .bank_complete   (bank_complete[l]),
      .bank_abort      (bank_abort[l]),
      .bank_sel        (bank_sel),
      .bank_sector     (bank_sector),
      .bank_empty      (bank_empty[2*l +: 2]),
      .mf_valid        (mf_valid[l]),
      .mf_ready        (mf_ready[l]),
      .mf_data         (mf_data),
      .mf_first        (mf_first),
      .mf_last         (mf_last),
      .mf_bank         (mf_bank),
      .mf_field        (mf_field),
      .mf_abort        (mf_abort[l]),
      .wait_free       (wait_free[l]),
      .field_lost      (field_lost[l]),
      .field_lost_bank (field_lost_bank),
      .cfg_mask        (cfg_mask),
      .oq_valid        (oq_valid[l]),
      .oq_ready        (oq_ready[l]),
      .oq_data         (oq_data[l]),
      .ev_field_done   (ev_field_done[l]),
      .field_cycles    (field_cycles[l])
    );
  end

  jd_output_unit #(
    .LANES (LANES)
  ) u_output_unit (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .oq_valid (oq_valid),
    .oq_ready (oq_ready),
    .oq_data  (oq_data),
    .dm_data  (dm_data),
    .dm_valid (dm_valid),
    .dm_ready (dm_ready)
  );

  jd_passthrough u_passthrough (
    .clk        (clk),
    .west_data  (dl_west_data),
    .west_valid (dl_west_valid),
    .east_data  (dl_east_data),
    .east_valid (dl_east_valid)
  );

  // status counters
  logic [15:0]            drop_count;
  logic [15:0]            lost_count;
  logic [31:0]            field_count;
  logic [31:0]            corr_max;
  logic [31:0]            field_max;

  logic                   drop_seen;
  logic                   lost_seen;
  logic [LANES-1:0]       field_seen;
  logic [LANES-1:0][31:0] field_seen_cycles;
  logic                   corr_seen;
  logic [31:0]            corr_seen_cycles;
  logic [INDEX_BITS-1:0]  fields_done;
  logic [3:0][31:0]       field_padded;
  logic [1:0][31:0]       field_pair_max;
  logic [31:0]            field_best;

  logic                   drop_update;
  logic                   lost_update;
  logic                   field_count_update;
  logic                   corr_max_update;
  logic                   field_max_update;

  // Events are registered first, and the longest field of up to four lanes is
  // found over two more stages before it meets FIELD_MAX.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen <= 1'b0;
      lost_seen <= 1'b0;
      field_seen <= '0;
      field_seen_cycles <= '0;
      corr_seen <= 1'b0;
      corr_seen_cycles <= 32'd0;
    end else begin
      drop_seen <= ev_drop;
      lost_seen <= ev_lost;
      field_seen <= ev_field_done;
      for (int l = 0; l < LANES; l++) begin
        field_seen_cycles[l] <= ev_field_done[l] ? field_cycles[l] : 32'd0;
      end
      corr_seen <= ev_corr_done;
      corr_seen_cycles <= corr_cycles;
    end
  end

  always_comb begin
    fields_done = '0;
    for (int l = 0; l < LANES; l++) begin
      fields_done = fields_done + INDEX_BITS'(field_seen[l]);
    end
  end

  always_comb begin
    field_padded = '0;
    for (int l = 0; l < LANES; l++) begin
      field_padded[l] = field_seen_cycles[l];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_pair_max <= '0;
      field_best <= 32'd0;
    end else begin
      field_pair_max[0] <= (field_padded[0] > field_padded[1]) ? field_padded[0] : field_padded[1];
      field_pair_max[1] <= (field_padded[2] > field_padded[3]) ? field_padded[2] : field_padded[3];
      field_best <= (field_pair_max[0] > field_pair_max[1]) ? field_pair_max[0] : field_pair_max[1];
    end
  end

  assign drop_update = drop_seen & (drop_count != 16'hFFFF);
  assign lost_update = lost_seen & (lost_count != 16'hFFFF);
  assign field_count_update = |field_seen;
  assign corr_max_update = corr_seen & (corr_seen_cycles > corr_max);
  assign field_max_update = field_best > field_max;

  // The counter clock gates stay open during reset, so the reset also takes
  // effect in a simulation that starts with it low.
  logic drop_clk;
  logic lost_clk;
  logic field_count_clk;
  logic corr_max_clk;
  logic field_max_clk;

  jd_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_update | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  jd_clock_gate u_lost_gate (
    .clk         (clk),
    .enable      (lost_update | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lost_clk)
  );

  jd_clock_gate u_field_count_gate (
    .clk         (clk),
    .enable      (field_count_update | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (field_count_clk)
  );

  jd_clock_gate u_corr_max_gate (
    .clk         (clk),
    .enable      (corr_max_update | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (corr_max_clk)
  );

  jd_clock_gate u_field_max_gate (
    .clk         (clk),
    .enable      (field_max_update | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (field_max_clk)
  );

  always_ff @(posedge drop_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge lost_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lost_count <= 16'd0;
    end else begin
      lost_count <= lost_count + 16'd1;
    end
  end

  // FIELDS counts modulo 2^32
  always_ff @(posedge field_count_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_count <= 32'd0;
    end else begin
      field_count <= field_count + 32'(fields_done);
    end
  end

  always_ff @(posedge corr_max_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_max <= 32'd0;
    end else begin
      corr_max <= corr_seen_cycles;
    end
  end

  always_ff @(posedge field_max_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_max <= 32'd0;
    end else begin
      field_max <= field_best;
    end
  end

  // register port
  jd_reg_port #(
    .LANES (LANES)
  ) u_reg_port (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_n),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_load         (cfg_load),
    .cfg_mask         (cfg_mask),
    .cfg_valid        (cfg_valid),
    .status_drops     ({lost_count, drop_count}),
    .status_fields    (field_count),
    .status_corr_max  (corr_max),
    .status_field_max (field_max)
  );

  // checks
  assert property (@(posedge clk) disable iff (!core_rst_n) !cfg_valid |-> !fe_ready);

  assert property (@(posedge clk) !core_rst_n && !test_mode |-> !fe_ready && !dm_valid);

endmodule
