// One sweep lane: two coefficient banks, the iterate store, the coefficient
// cache, the register window, two complex MACs, the write-back and the
// output queue. The lane solves the fields of its two carrier-sectors in
// four Gauss-Seidel sweeps, bank by bank in claim order.

module jd_lane (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        cbus_valid,
  output logic        cbus_ready,
  input  logic        cbus_bank,
  input  logic [7:0]  cbus_addr,
  input  logic [47:0] cbus_data,
  input  logic        cbus_acc,

  input  logic        bank_claim,
  input  logic        bank_complete,
  input  logic        bank_abort,
  input  logic        bank_sel,
  input  logic [3:0]  bank_sector,
  output logic [1:0]  bank_empty,

  input  logic        mf_valid,
  output logic        mf_ready,
  input  logic [47:0] mf_data,
  input  logic        mf_first,
  input  logic        mf_last,
  input  logic        mf_bank,
  input  logic        mf_field,
  input  logic        mf_abort,
  output logic        wait_free,

  input  logic        field_lost,
  input  logic        field_lost_bank,

  input  logic [15:0] cfg_mask,

  output logic        oq_valid,
  input  logic        oq_ready,
  output logic [47:0] oq_data,

  output logic        ev_field_done,
  output logic [31:0] field_cycles
);

  // bank and waiting-area handshake
  logic        current_bank;
  logic        current_solvable;
  logic        current_next_field;
  logic [3:0]  current_sector;
  logic        field_start;
  logic        field_done;
  logic        done_field;
  logic        sequencer_busy;
  logic        area_full;
  logic        area_bank;
  logic        area_field;
  logic [1:0]  area_holds;
  logic        area_release;
  logic        area_discard;

  // cache fill
  logic        fill_start;
  logic [3:0]  fill_code;
  logic [1:0]  fill_sweep;
  logic        first_row_ready;
  logic        second_row_ready;
  logic        fill_request;
  logic [7:0]  fill_address;
  logic [47:0] fill_data;
  logic [15:0] reciprocal_m;
  logic [5:0]  reciprocal_shift;

  // store users
  logic        load_start;
  logic [4:0]  load_symbol;
  logic [3:0]  load_code;
  logic [1:0]  load_slot;
  logic [2:0]  load_order;
  logic        load_fresh;
  logic        load_double;
  logic        load_busy;
  logic        load_settled;
  logic        area_write_request;
  logic [8:0]  area_write_address;
  logic [63:0] area_write_data;
  logic        area_write_grant;
  logic        area_read_request;
  logic [8:0]  area_read_address;
  logic [1:0]  area_read_word;
  logic        area_read_grant;
  logic        load_return;
  logic [1:0]  load_return_slot;
  logic [3:0]  load_return_code;
  logic        load_return_zero;
  logic        load_return_y;
  logic        area_return;
  logic [1:0]  area_return_word;
  logic [63:0] store_read_data;
  logic        stream_ready;
  logic [23:0] stream_value;
  logic        stream_take;

  // product selection and row context
  logic            select_valid;
  logic            select_first;
  logic            select_last;
  logic [4:0]      select_position;
  logic [1:0]      select_null;
  logic [1:0]      select_conjugate;
  logic [1:0][1:0] select_slot;
  logic [1:0][2:0] select_index;
  logic [1:0]      select_bypass;
  logic [1:0]      y_slot;
  logic [23:0]     y_value;
  logic [23:0]     row_y;
  logic [15:0]     row_m;
  logic [5:0]      row_shift;
  logic [4:0]      row_symbol;
  logic [3:0]      row_code;
  logic            row_final;
  logic            row_field_end;

  // datapath
  logic [1:0][11:0] coefficient_i;
  logic [1:0][11:0] coefficient_q;
  logic [1:0]       conjugate;
  logic [1:0][15:0] iterate_i;
  logic [1:0][15:0] iterate_q;
  logic             multiply_last;
  logic             accumulate_start;
  logic             accumulate_done;
  logic [35:0]      accumulator_i;
  logic [35:0]      accumulator_q;
  logic [15:0]      bypass_i;
  logic [15:0]      bypass_q;

  // write-back and output
  logic        wb_write;
  logic [8:0]  wb_address;
  logic [63:0] wb_data;
  logic        queue_push;
  logic [47:0] queue_data;
  logic        wb_field_end;
  logic        credit_available;
  logic        credit_take;
  logic [15:0] mask_copy;
  logic        field;
  logic [3:0]  sector;

  jd_lane_bank_ctrl u_bank_ctrl (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .cbus_valid         (cbus_valid),
    .cbus_ready         (cbus_ready),
    .cbus_bank          (cbus_bank),
    .cbus_addr          (cbus_addr),
    .cbus_data          (cbus_data),
    .cbus_acc           (cbus_acc),
    .bank_claim         (bank_claim),
    .bank_complete      (bank_complete),
    .bank_abort         (bank_abort),
    .bank_sel           (bank_sel),
    .bank_sector        (bank_sector),
    .bank_empty         (bank_empty),
    .field_lost         (field_lost),
    .field_lost_bank    (field_lost_bank),
    .current_bank       (current_bank),
    .current_solvable   (current_solvable),
    .current_next_field (current_next_field),
    .current_sector     (current_sector),
    .field_start        (field_start),
    .field_done         (field_done),
    .done_field         (done_field),
    .sequencer_busy     (sequencer_busy),
    .area_full          (area_full),
    .area_bank          (area_bank),
    .area_field         (area_field),
    .area_holds         (area_holds),
    .area_discard       (area_discard),
    .fill_request       (fill_request),
    .fill_address       (fill_address),
    .fill_data          (fill_data)
  );

  jd_lane_waiting_area u_waiting_area (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .mf_valid         (mf_valid),
    .mf_ready         (mf_ready),
    .mf_data          (mf_data),
    .mf_first         (mf_first),
    .mf_last          (mf_last),
    .mf_bank          (mf_bank),
    .mf_field         (mf_field),
    .mf_abort         (mf_abort),
    .wait_free        (wait_free),
    .area_full        (area_full),
    .area_bank        (area_bank),
    .area_field       (area_field),
    .area_holds       (area_holds),
    .area_take        (field_start),
    .area_release     (area_release),
    .area_discard     (area_discard),
    .write_request    (area_write_request),
    .write_address    (area_write_address),
    .write_data       (area_write_data),
    .write_grant      (area_write_grant),
    .read_request     (area_read_request),
    .read_address     (area_read_address),
    .read_word        (area_read_word),
    .read_grant       (area_read_grant),
    .read_return      (area_return),
    .read_return_word (area_return_word),
    .read_data        (store_read_data),
    .stream_ready     (stream_ready),
    .stream_value     (stream_value),
    .stream_take      (stream_take)
  );

  jd_lane_store_ctrl u_store_ctrl (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .wb_write           (wb_write),
    .wb_address         (wb_address),
    .wb_data            (wb_data),
    .load_start         (load_start),
    .load_symbol        (load_symbol),
    .load_code          (load_code),
    .load_slot          (load_slot),
    .load_order         (load_order),
    .load_fresh         (load_fresh),
    .load_double        (load_double),
    .load_busy          (load_busy),
    .load_settled       (load_settled),
    .area_write_request (area_write_request),
    .area_write_address (area_write_address),
    .area_write_data    (area_write_data),
    .area_write_grant   (area_write_grant),
    .area_read_request  (area_read_request),
    .area_read_address  (area_read_address),
    .area_read_word     (area_read_word),
    .area_read_grant    (area_read_grant),
    .load_return        (load_return),
    .load_return_slot   (load_return_slot),
    .load_return_code   (load_return_code),
    .load_return_zero   (load_return_zero),
    .load_return_y      (load_return_y),
    .area_return        (area_return),
    .area_return_word   (area_return_word),
    .read_data          (store_read_data)
  );

  jd_lane_sequencer u_sequencer (
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .current_bank       (current_bank),
    .current_solvable   (current_solvable),
    .current_next_field (current_next_field),
    .current_sector     (current_sector),
    .area_full          (area_full),
    .area_bank          (area_bank),
    .area_field         (area_field),
    .field_start        (field_start),
    .field_done         (field_done),
    .done_field         (done_field),
    .busy               (sequencer_busy),
    .area_release       (area_release),
    .stream_ready       (stream_ready),
    .stream_value       (stream_value),
    .stream_take        (stream_take),
    .cfg_mask           (cfg_mask),
    .mask_copy          (mask_copy),
    .field              (field),
    .sector             (sector),
    .fill_start         (fill_start),
    .fill_code          (fill_code),
    .fill_sweep         (fill_sweep),
    .first_row_ready    (first_row_ready),
    .second_row_ready   (second_row_ready),
    .reciprocal_m       (reciprocal_m),
    .reciprocal_shift   (reciprocal_shift),
    .load_start         (load_start),
    .load_symbol        (load_symbol),
    .load_code          (load_code),
    .load_slot          (load_slot),
    .load_order         (load_order),
    .load_fresh         (load_fresh),
    .load_double        (load_double),
    .load_busy          (load_busy),
    .load_settled       (load_settled),
    .y_slot             (y_slot),
    .y_value            (y_value),
    .select_valid       (select_valid),
    .select_first       (select_first),
    .select_last        (select_last),
    .select_position    (select_position),
    .select_null        (select_null),
    .select_conjugate   (select_conjugate),
    .select_slot        (select_slot),
    .select_index       (select_index),
    .select_bypass      (select_bypass),
    .row_y              (row_y),
    .row_m              (row_m),
    .row_shift          (row_shift),
    .row_symbol         (row_symbol),
    .row_code           (row_code),
    .row_final          (row_final),
    .row_field_end      (row_field_end),
    .credit_available   (credit_available),
    .credit_take        (credit_take),
    .wb_field_end       (wb_field_end),
    .ev_field_done      (ev_field_done),
    .field_cycles       (field_cycles)
  );

  jd_lane_cache u_cache (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .fill_start       (fill_start),
    .fill_code        (fill_code),
    .fill_sweep       (fill_sweep),
    .first_row_ready  (first_row_ready),
    .second_row_ready (second_row_ready),
    .fill_request     (fill_request),
    .fill_address     (fill_address),
    .fill_data        (fill_data),
    .select_position  (select_position),
    .select_null      (select_null),
    .select_conjugate (select_conjugate),
    .coefficient_i    (coefficient_i),
    .coefficient_q    (coefficient_q),
    .conjugate        (conjugate),
    .reciprocal_m     (reciprocal_m),
    .reciprocal_shift (reciprocal_shift)
  );

  jd_lane_window u_window (
    .clk              (clk),
    .scan_en          (scan_en),
    .load_return      (load_return),
    .load_return_slot (load_return_slot),
    .load_return_code (load_return_code),
    .load_return_zero (load_return_zero),
    .load_return_y    (load_return_y),
    .read_data        (store_read_data[55:0]),
    .select_slot      (select_slot),
    .select_index     (select_index),
    .select_bypass    (select_bypass),
    .bypass_i         (bypass_i),
    .bypass_q         (bypass_q),
    .iterate_i        (iterate_i),
    .iterate_q        (iterate_q),
    .y_slot           (y_slot),
    .y_value          (y_value)
  );

  jd_lane_mac u_mac (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .select_valid     (select_valid),
    .select_first     (select_first),
    .select_last      (select_last),
    .coefficient_i    (coefficient_i),
    .coefficient_q    (coefficient_q),
    .conjugate        (conjugate),
    .iterate_i        (iterate_i),
    .iterate_q        (iterate_q),
    .row_y            (row_y),
    .multiply_last    (multiply_last),
    .accumulate_start (accumulate_start),
    .accumulate_done  (accumulate_done),
    .accumulator_i    (accumulator_i),
    .accumulator_q    (accumulator_q)
  );

  jd_lane_writeback u_writeback (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .accumulate_start (accumulate_start),
    .accumulate_done  (accumulate_done),
    .accumulator_i    (accumulator_i),
    .accumulator_q    (accumulator_q),
    .row_y            (row_y),
    .row_m            (row_m),
    .row_shift        (row_shift),
    .row_symbol       (row_symbol),
    .row_code         (row_code),
    .row_final        (row_final),
    .row_field_end    (row_field_end),
    .mask_copy        (mask_copy),
    .field            (field),
    .sector           (sector),
    .store_write      (wb_write),
    .store_address    (wb_address),
    .store_data       (wb_data),
    .queue_push       (queue_push),
    .queue_data       (queue_data),
    .bypass_i         (bypass_i),
    .bypass_q         (bypass_q),
    .field_end        (wb_field_end)
  );

  jd_lane_queue u_queue (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .push             (queue_push),
    .push_data        (queue_data),
    .oq_valid         (oq_valid),
    .oq_ready         (oq_ready),
    .oq_data          (oq_data),
    .credit_take      (credit_take),
    .credit_available (credit_available)
  );

  // Every write-back reaches the store and the window five cycles after its
  // row's last product is multiplied, whatever the output queue does. The
  // reset terms keep history from before a reset out of the check.
  write_back_in_five_cycles : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    $past(multiply_last, 5) && $past(core_rst_n, 5) && $past(core_rst_n, 1) |-> wb_write
  );

  write_back_after_product : assert property (
    @(posedge clk) disable iff (!core_rst_n)
    wb_write |-> $past(multiply_last, 5)
  );

endmodule
