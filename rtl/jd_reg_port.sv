// Register port on clk_reg, with the configuration and status crossings.
//
// Writes land in the local registers at once and mark the configuration for
// sending. A send copies LOAD0-3 and MASK into a bundle register and raises
// cfg_req; the core takes the bundle when it sees the request and answers with
// cfg_ack (four-phase). Status reads raise status_req the same way and return
// the addressed word of the core's snapshot when its acknowledge arrives.

module jd_reg_port #(
  parameter int LANES = 4
) (
  input  logic             clk_reg,
  input  logic             reg_rst_n,
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic [3:0][31:0] cfg_load,
  output logic [15:0]      cfg_mask,
  output logic             cfg_valid,

  input  logic [31:0]      status_drops,
  input  logic [31:0]      status_fields,
  input  logic [31:0]      status_corr_max,
  input  logic [31:0]      status_field_max
);

  localparam logic [31:0] ID_VALUE = 32'h4A44_0000 | 32'(LANES);
  localparam logic [15:0] MASK_RESET = 16'hFFFF;

  // A new request waits this many cycles after the last acknowledge was
  // seen. A core reset in mid-transfer can make the core acknowledge the same
  // request a second time, and the wait lets that answer pass before the next
  // request, so it is never taken for the new one.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic [3:0][31:0] load_value;
  logic [15:0]      mask_value;

  logic             request_new;
  logic [15:0]      word_addr;
  logic             write_load_any;
  logic [3:0]       write_load;
  logic             write_mask;
  logic             status_select;
  logic             status_wait;
  logic [31:0]      local_rdata;
  logic [31:0]      status_rdata;

  logic             cfg_req;
  logic             cfg_ack;
  logic             cfg_need;
  logic             cfg_ack_seen;
  logic             cfg_need_seen;
  logic             cfg_pending;
  logic             cfg_start;
  logic [2:0]       cfg_settle;
  logic [143:0]     cfg_bundle;
  logic             bundle_clk;

  logic             status_req;
  logic             status_ack;
  logic             status_ack_seen;
  logic             status_start;
  logic [2:0]       status_settle;
  logic [127:0]     snapshot;

  // decode; address bits [1:0] are ignored
  assign request_new = reg_req & ~reg_ack & ~status_wait;
  assign word_addr = {reg_addr[15:2], 2'b00};

  always_comb begin
    write_load = 4'b0000;
    write_mask = 1'b0;
    status_select = 1'b0;
    local_rdata = 32'd0;
    case (word_addr)
      16'h0000: local_rdata = ID_VALUE;
      16'h0004: begin
        write_load[0] = reg_we;
        local_rdata = load_value[0];
      end
      16'h0008: begin
        write_load[1] = reg_we;
        local_rdata = load_value[1];
      end
      16'h000C: begin
        write_load[2] = reg_we;
        local_rdata = load_value[2];
      end
      16'h0010: begin
        write_load[3] = reg_we;
        local_rdata = load_value[3];
      end
      16'h0014: begin
        write_mask = reg_we;
        local_rdata = {16'd0, mask_value};
      end
      16'h0020,
      16'h0024,
      16'h0030,
      16'h0034: status_select = ~reg_we;
      default: ;
    endcase
  end

  always_comb begin
    case (reg_addr[4:2])
      3'd0: status_rdata = snapshot[31:0];
      3'd1: status_rdata = snapshot[63:32];
      3'd4: status_rdata = snapshot[95:64];
      default: status_rdata = snapshot[127:96];
    endcase
  end

  assign write_load_any = |write_load;

  // Configuration registers. Their clock gates stay open during reset, so
  // the reset also takes effect in a simulation that starts with it low.
  for (genvar i = 0; i < 4; i++) begin : gen_load
    logic        load_clk;
    logic [31:0] value;

    jd_clock_gate u_load_gate (
      .clk         (clk_reg),
      .enable      ((request_new & write_load[i]) | ~reg_rst_n),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk or negedge reg_rst_n) begin
      if (!reg_rst_n) begin
        value <= 32'd0;
      end else begin
        value <= reg_wdata;
      end
    end

    assign load_value[i] = value;
  end

  logic mask_clk;

  jd_clock_gate u_mask_gate (
    .clk         (clk_reg),
    .enable      ((request_new & write_mask) | ~reg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      mask_value <= MASK_RESET;
    end else begin
      mask_value <= reg_wdata[15:0];
    end
  end

  // host handshake
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      status_wait <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (request_new && status_select) begin
        status_wait <= 1'b1;
      end else if (request_new) begin
        reg_ack <= 1'b1;
        reg_rdata <= reg_we ? 32'd0 : local_rdata;
      end else if (status_wait && status_req && status_ack_seen) begin
        reg_ack <= 1'b1;
        reg_rdata <= status_rdata;
        status_wait <= 1'b0;
      end
    end
  end

  // configuration send
  jd_sync u_cfg_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_seen)
  );

  jd_sync u_cfg_need_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (cfg_need),
    .q     (cfg_need_seen)
  );

  assign cfg_start = ~cfg_req & ~cfg_ack_seen & (cfg_settle == 3'd0) & (cfg_pending | cfg_need_seen);

  // The pending flag comes out of reset set, so the reset values are sent.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      cfg_pending <= 1'b1;
      cfg_req <= 1'b0;
      cfg_settle <= SETTLE_CYCLES;
    end else begin
      if (request_new && (write_load_any || write_mask)) begin
        cfg_pending <= 1'b1;
      end else if (cfg_start) begin
        cfg_pending <= 1'b0;
      end

      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_req && cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end

      if (cfg_req && cfg_ack_seen) begin
        cfg_settle <= SETTLE_CYCLES;
      end else if (cfg_settle != 3'd0) begin
        cfg_settle <= cfg_settle - 3'd1;
      end
    end
  end

  // The bundle has no reset. It must stay stable under a core that may still
  // be taking it when the register port is reset.
  jd_clock_gate u_bundle_gate (
    .clk         (clk_reg),
    .enable      (cfg_start),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    cfg_bundle <= {mask_value, load_value[3], load_value[2], load_value[1], load_value[0]};
  end

  jd_config_crossing u_config_crossing (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_bundle (cfg_bundle),
    .cfg_ack    (cfg_ack),
    .cfg_need   (cfg_need),
    .cfg_load   (cfg_load),
    .cfg_mask   (cfg_mask),
    .cfg_valid  (cfg_valid)
  );

  // status snapshot
  jd_sync u_status_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (status_ack),
    .q     (status_ack_seen)
  );

  assign status_start = status_wait & ~status_req & ~status_ack_seen & (status_settle == 3'd0);

  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      status_req <= 1'b0;
      status_settle <= SETTLE_CYCLES;
    end else begin
      if (status_start) begin
        status_req <= 1'b1;
      end else if (status_req && status_ack_seen) begin
        status_req <= 1'b0;
      end

      if (status_req && status_ack_seen) begin
        status_settle <= SETTLE_CYCLES;
      end else if (status_settle != 3'd0) begin
        status_settle <= status_settle - 3'd1;
      end
    end
  end

  jd_status_crossing u_status_crossing (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .status_req (status_req),
    .drops      (status_drops),
    .fields     (status_fields),
    .corr_max   (status_corr_max),
    .field_max  (status_field_max),
    .status_ack (status_ack),
    .snapshot   (snapshot)
  );

  // checks
  assert property (@(posedge clk_reg) disable iff (!reg_rst_n) reg_ack |-> reg_req);

  assert property (@(posedge clk_reg) disable iff (!reg_rst_n) reg_ack |=> !reg_ack);

  assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
    cfg_req && !cfg_ack_seen |=> cfg_req && $stable(cfg_bundle));

  assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
    status_req && !status_ack_seen |=> status_req);

  assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
    $rose(cfg_req) |-> !cfg_ack_seen);

  assert property (@(posedge clk_reg) disable iff (!reg_rst_n)
    $rose(status_req) |-> !status_ack_seen);

endmodule
