// Iterate store port of a sweep lane.
// One single-port macro serves four users in fixed priority: the write-back
// (whose cycle is fixed by the MAC pipeline), the window loads (16 reads per
// row), the sweep 0 read-back of the waiting area and the matched-filter
// writes. A tag pipeline follows every read to its data, three cycles later.
// A window load reads the codes in the order in which the current row reads
// the slot that the load overwrites.

module jd_lane_store_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        wb_write,
  input  logic [8:0]  wb_address,
  input  logic [63:0] wb_data,

  input  logic        load_start,
  input  logic [4:0]  load_symbol,
  input  logic [3:0]  load_code,
  input  logic [1:0]  load_slot,
  input  logic [2:0]  load_order,
  input  logic        load_fresh,
  input  logic        load_double,
  output logic        load_busy,
  output logic        load_settled,

  input  logic        area_write_request,
  input  logic [8:0]  area_write_address,
  input  logic [63:0] area_write_data,
  output logic        area_write_grant,

  input  logic        area_read_request,
  input  logic [8:0]  area_read_address,
  input  logic [1:0]  area_read_word,
  output logic        area_read_grant,

  output logic        load_return,
  output logic [1:0]  load_return_slot,
  output logic [3:0]  load_return_code,
  output logic        load_return_zero,
  output logic        load_return_y,
  output logic        area_return,
  output logic [1:0]  area_return_word,
  output logic [63:0] read_data
);

  // window load engine
  logic       load_active;
  logic [4:0] load_count;
  logic [4:0] load_base;
  logic [3:0] load_target;
  logic [1:0] load_target_slot;
  logic [2:0] load_target_order;
  logic       load_target_fresh;
  logic       load_target_double;

  logic       load_pending;
  logic [4:0] issue_count;
  logic [4:0] issue_symbol;
  logic [3:0] issue_target;
  logic [1:0] issue_base_slot;
  logic [1:0] issue_slot;
  logic [3:0] issue_code;
  logic       issue_fresh;
  logic       issue_last;
  logic       load_grant;

  assign load_pending = load_active || load_start;
  assign issue_count = load_active ? load_count : 5'd0;
  assign issue_symbol = (load_active ? load_base : load_symbol) + {4'd0, issue_count[4]};
  assign issue_target = load_active ? load_target : load_code;
  assign issue_fresh = load_active ? load_target_fresh : load_fresh;
  assign issue_base_slot = load_active ? load_target_slot : load_slot;
  assign issue_code = issue_count[3:0] + {(load_active ? load_target_order : load_order), 1'b0};

  // the second symbol of a double load takes the next slot
  always_comb begin
    issue_slot = issue_base_slot;
    if (issue_count[4]) begin
      issue_slot = issue_base_slot == 2'd2 ? 2'd0 : issue_base_slot + 2'd1;
    end
  end
  assign issue_last = issue_count == ((load_active ? load_target_double : load_double) ? 5'd31 : 5'd15);

  // port priority
  assign load_grant = load_pending && !wb_write;
  assign area_read_grant = area_read_request && !wb_write && !load_pending;
  assign area_write_grant = area_write_request && !wb_write && !load_pending && !area_read_request;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_active <= 1'b0;
      load_count <= 5'd0;
      load_base <= 5'd0;
      load_target <= 4'd0;
      load_target_slot <= 2'd0;
      load_target_order <= 3'd0;
      load_target_fresh <= 1'b0;
      load_target_double <= 1'b0;
    end else begin
      if (load_start) begin
        load_base <= load_symbol;
        load_target <= load_code;
        load_target_slot <= load_slot;
        load_target_order <= load_order;
        load_target_fresh <= load_fresh;
        load_target_double <= load_double;
      end
      if (load_grant) begin
        load_active <= !issue_last;
        load_count <= issue_count + 5'd1;
      end else if (load_start) begin
        load_active <= 1'b1;
        load_count <= 5'd0;
      end
    end
  end

  assign load_busy = load_active;

  // macro
  logic        store_request;
  logic        store_write;
  logic [8:0]  store_address;
  logic [63:0] store_wdata;

  always_comb begin
    store_request = wb_write || load_grant || area_read_grant || area_write_grant;
    store_write = wb_write || area_write_grant;
    store_wdata = wb_write ? wb_data : area_write_data;
    if (wb_write) begin
      store_address = wb_address;
    end else if (load_grant) begin
      store_address = {issue_symbol, issue_code};
    end else if (area_read_grant) begin
      store_address = area_read_address;
    end else begin
      store_address = area_write_address;
    end
  end

  jd_sram_1p_512x64 u_store (
    .clk   (clk),
    .rst_n (core_rst_n),
    .req   (store_request),
    .we    (store_write),
    .addr  (store_address),
    .wdata (store_wdata),
    .rdata (read_data)
  );

  // read tags
  logic       tag_load [1:3];
  logic       tag_area [1:3];
  logic [1:0] tag_slot [1:3];
  logic [3:0] tag_code [1:3];
  logic       tag_zero [1:3];
  logic       tag_y [1:3];
  logic [1:0] tag_word [1:3];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        tag_load[stage] <= 1'b0;
        tag_area[stage] <= 1'b0;
      end
    end else begin
      tag_load[1] <= load_grant;
      tag_area[1] <= area_read_grant;
      for (int stage = 2; stage <= 3; stage++) begin
        tag_load[stage] <= tag_load[stage-1];
        tag_area[stage] <= tag_area[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[1] <= issue_slot;
    tag_code[1] <= issue_code;
    tag_zero[1] <= issue_fresh && issue_code >= issue_target;
    tag_y[1] <= issue_code == issue_target;
    tag_word[1] <= area_read_word;
    for (int stage = 2; stage <= 3; stage++) begin
      tag_slot[stage] <= tag_slot[stage-1];
      tag_code[stage] <= tag_code[stage-1];
      tag_zero[stage] <= tag_zero[stage-1];
      tag_y[stage] <= tag_y[stage-1];
      tag_word[stage] <= tag_word[stage-1];
    end
  end

  assign load_return = tag_load[3];
  assign load_return_slot = tag_slot[3];
  assign load_return_code = tag_code[3];
  assign load_return_zero = tag_zero[3];
  assign load_return_y = tag_y[3];
  assign area_return = tag_area[3];

  // Every load read has reached the window by the next cycle's read.
  assign load_settled = !load_active && !tag_load[1] && !tag_load[2];
  assign area_return_word = tag_word[3];

  // one user per store cycle, and the write-back never waits
  store_port_single_user : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    $onehot0({wb_write, load_grant, area_read_grant, area_write_grant})
  );

  store_write_back_served : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    wb_write |-> store_request && store_write && store_address == wb_address
  );

  store_load_not_restarted : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    load_start |-> !load_active
  );

endmodule
