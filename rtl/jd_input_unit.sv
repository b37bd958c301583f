// Front-end link input unit
//
// Beats enter a two-entry buffer whose full flag drives fe_ready from a flop.
// The record machine takes one beat a cycle from the buffer, decodes headers,
// applies the record rules and sends response payload to the correlator and
// field payload to the owning lane, each through an output register. Breaks,
// aborts and lost fields are signalled only once the output registers have
// drained, so they never overtake a beat of the record they refer to.
// A record dropped at its header is skipped to the end of its payload when its
// kind gives its length, and to the next fe_sop when it does not. A run of
// payload beats outside a record counts one drop at its first beat and is
// discarded to the next fe_sop.

module jd_input_unit #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,

  input  logic [47:0]      fe_data,
  input  logic             fe_sop,
  input  logic             fe_valid,
  output logic             fe_ready,

  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [47:0]      rsp_data,
  output logic             rsp_first,
  output logic             rsp_last,
  output logic [3:0]       rsp_sector,
  output logic [2:0]       rsp_antenna,
  output logic             rsp_break,

  output logic [LANES-1:0] mf_valid,
  input  logic [LANES-1:0] mf_ready,
  output logic [47:0]      mf_data,
  output logic             mf_first,
  output logic             mf_last,
  output logic             mf_bank,
  output logic             mf_field,
  output logic [LANES-1:0] mf_abort,
  input  logic [LANES-1:0] wait_free,

  output logic [LANES-1:0] field_lost,
  output logic             field_lost_bank,

  output logic             ev_drop,
  output logic             ev_lost
);

  localparam int SECTORS = 2 * LANES;
  localparam logic [7:0] RESPONSE_LAST_BEAT = 8'd247;
  localparam logic [7:0] FIELD_LAST_BEAT = 8'd175;
  localparam logic [3:0] KIND_RESPONSE = 4'd0;
  localparam logic [3:0] KIND_FIELD = 4'd1;
  // A skipped record's beat count starts here, so that its last payload beat
  // has the count 255 for either kind.
  localparam logic [7:0] RESPONSE_SKIP_FIRST = 8'd255 - RESPONSE_LAST_BEAT;
  localparam logic [7:0] FIELD_SKIP_FIRST = 8'd255 - FIELD_LAST_BEAT;

  // OUTSIDE: no record; DISCARD: to the next fe_sop, no further drop; SKIP: a
  // dropped record of known length, to the end of its payload
  typedef enum logic [2:0] {
    OUTSIDE,
    DISCARD,
    SKIP,
    RESPONSE,
    FIELD
  } record_state_t;

  function automatic logic sector_bank(input logic [3:0] sector);
    return sector >= 4'(LANES);
  endfunction

  function automatic logic [1:0] sector_lane(input logic [3:0] sector);
    return sector_bank(sector) ? 2'(sector - 4'(LANES)) : sector[1:0];
  endfunction

  function automatic logic [2:0] lane_sector(input logic [1:0] lane, input logic bank);
    return {1'b0, lane} + (bank ? 3'(LANES) : 3'd0);
  endfunction

  // input buffer
  logic [48:0] slot [2];
  logic [1:0]  slot_clk;
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        link_ready;
  logic        push;
  logic        pop;

  assign fe_ready = link_ready;
  assign push = fe_valid && link_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      link_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_index <= ~write_index;
      end
      if (pop) begin
        read_index <= ~read_index;
      end
      link_ready <= cfg_valid && count_next != 2'd2;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic [48:0] value;

    jd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && write_index == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[index])
    );

    always_ff @(posedge slot_clk[index]) begin
      value <= {fe_sop, fe_data};
    end

    assign slot[index] = value;
  end

  // head beat
  logic        head_valid;
  logic        head_sop;
  logic [47:0] head_data;
  logic [3:0]  head_kind;
  logic [3:0]  head_sector;
  logic        head_field;
  logic [2:0]  head_antenna;
  logic [1:0]  head_lane;
  logic        head_bank;
  logic [2:0]  head_index;
  logic        head_in_range;

  assign head_valid = count != 2'd0;
  assign {head_sop, head_data} = slot[read_index];
  assign head_kind = head_data[47:44];
  assign head_sector = head_data[43:40];
  assign head_field = head_data[39];
  assign head_antenna = head_data[38:36];
  assign head_lane = sector_lane(head_sector);
  assign head_bank = sector_bank(head_sector);
  assign head_index = head_sector[2:0];
  assign head_in_range = head_sector < 4'(SECTORS);

  // record state
  record_state_t record_state;
  logic [7:0]    beat_count;
  logic [3:0]    record_sector;
  logic [2:0]    record_antenna;
  logic          record_field;
  logic          field_granted;
  logic          field_started;

  logic          set_active;
  logic [3:0]    set_sector;
  logic [2:0]    set_next_antenna;
  logic          set_delivered;

  logic [7:0]    responses_done;
  logic [7:0]    field0_done;
  logic [7:0]    field1_done;

  logic [1:0]    lost_banks;
  logic [1:0]    lost_lane;
  logic [2:0]    lost_count;

  // output registers
  logic          response_out_valid;
  logic [LANES-1:0] field_out_valid;
  logic          response_free;
  logic          field_free;
  logic          outputs_empty;
  logic [1:0]    record_lane;
  logic          record_bank;

  assign record_lane = sector_lane(record_sector);
  assign record_bank = sector_bank(record_sector);
  assign response_free = !response_out_valid || rsp_ready;
  assign field_free = field_out_valid == '0 || (field_out_valid & mf_ready) != '0;
  assign outputs_empty = !response_out_valid && field_out_valid == '0;

  // record machine
  record_state_t record_state_next;
  logic [7:0]    beat_count_next;
  logic [3:0]    record_sector_next;
  logic [2:0]    record_antenna_next;
  logic          record_field_next;
  logic          field_granted_next;
  logic          field_started_next;
  logic          set_active_next;
  logic [3:0]    set_sector_next;
  logic [2:0]    set_next_antenna_next;
  logic          set_delivered_next;
  logic [7:0]    responses_done_next;
  logic [7:0]    field0_done_next;
  logic [7:0]    field1_done_next;
  logic [1:0]    lost_banks_next;
  logic [1:0]    lost_lane_next;
  logic [2:0]    lost_count_next;
  logic          send_response;
  logic          send_field;
  logic          drop_event;
  logic          break_event;
  logic          abort_event;
  logic          field_wanted;
  logic [2:0]    own_index;
  logic [2:0]    other_index;
  logic          own_lacking;
  logic          other_lacking;
  logic [2:0]    own_missing;
  logic [2:0]    other_missing;

  always_comb begin
    record_state_next = record_state;
    beat_count_next = beat_count;
    record_sector_next = record_sector;
    record_antenna_next = record_antenna;
    record_field_next = record_field;
    field_granted_next = field_granted;
    field_started_next = field_started;
    set_active_next = set_active;
    set_sector_next = set_sector;
    set_next_antenna_next = set_next_antenna;
    set_delivered_next = set_delivered;
    responses_done_next = responses_done;
    field0_done_next = field0_done;
    field1_done_next = field1_done;
    lost_banks_next = lost_banks;
    lost_lane_next = lost_lane;
    lost_count_next = lost_count;
    pop = 1'b0;
    send_response = 1'b0;
    send_field = 1'b0;
    drop_event = 1'b0;
    break_event = 1'b0;
    abort_event = 1'b0;

    // lost-field pulses
    if (lost_banks[0]) begin
      lost_banks_next[0] = 1'b0;
    end else if (lost_banks[1]) begin
      lost_banks_next[1] = 1'b0;
    end
    if (lost_count != 3'd0) begin
      lost_count_next = lost_count - 3'd1;
    end

    // both banks of the header's lane
    own_index = lane_sector(head_lane, head_bank);
    other_index = lane_sector(head_lane, !head_bank);
    own_lacking = responses_done[own_index] && !(field0_done[own_index] && field1_done[own_index]);
    other_lacking = responses_done[other_index] && !(field0_done[other_index] && field1_done[other_index]);
    own_missing = own_lacking ? 3'd2 - {2'b00, field0_done[own_index]} - {2'b00, field1_done[own_index]} : 3'd0;
    other_missing = other_lacking ? 3'd2 - {2'b00, field0_done[other_index]} - {2'b00, field1_done[other_index]} : 3'd0;
    field_wanted = responses_done[head_index] &&
                   (head_field ? field0_done[head_index] && !field1_done[head_index] : !field0_done[head_index]);

    if (head_valid && head_sop && (record_state == RESPONSE || record_state == FIELD)) begin
      // record cut short by a new header
      if (record_state == RESPONSE && !response_out_valid) begin
        drop_event = 1'b1;
        break_event = set_delivered;
        set_active_next = 1'b0;
        set_delivered_next = 1'b0;
        record_state_next = OUTSIDE;
      end else if (record_state == FIELD && field_out_valid == '0) begin
        drop_event = 1'b1;
        abort_event = field_started;
        record_state_next = OUTSIDE;
      end
    end else if (head_valid && head_sop) begin
      // header
      if (head_kind != KIND_RESPONSE && head_kind != KIND_FIELD) begin
        pop = 1'b1;
        drop_event = 1'b1;
        record_state_next = DISCARD;
      end else if (!head_in_range) begin
        pop = 1'b1;
        drop_event = 1'b1;
        record_state_next = SKIP;
        beat_count_next = head_kind == KIND_FIELD ? FIELD_SKIP_FIRST : RESPONSE_SKIP_FIRST;
      end else if (head_kind == KIND_FIELD) begin
        pop = 1'b1;
        if (field_wanted) begin
          record_state_next = FIELD;
          record_sector_next = head_sector;
          record_field_next = head_field;
          beat_count_next = 8'd0;
          field_granted_next = 1'b0;
          field_started_next = 1'b0;
        end else begin
          drop_event = 1'b1;
          record_state_next = SKIP;
          beat_count_next = FIELD_SKIP_FIRST;
        end
      end else if (outputs_empty && lost_banks == 2'b00 && lost_count == 3'd0) begin
        // Response headers wait for both output registers to drain, so a
        // break or a lost field always follows the beats before it.
        pop = 1'b1;
        lost_lane_next = head_lane;
        lost_banks_next = head_bank ? {own_lacking, other_lacking} : {other_lacking, own_lacking};
        lost_count_next = own_missing + other_missing;
        if (own_lacking) begin
          responses_done_next[own_index] = 1'b0;
        end
        if (other_lacking) begin
          responses_done_next[other_index] = 1'b0;
        end
        if (head_antenna == 3'd0) begin
          break_event = set_active && set_delivered;
          responses_done_next[own_index] = 1'b0;
          field0_done_next[own_index] = 1'b0;
          field1_done_next[own_index] = 1'b0;
          set_active_next = 1'b1;
          set_sector_next = head_sector;
          set_next_antenna_next = 3'd0;
          set_delivered_next = 1'b0;
          record_state_next = RESPONSE;
          record_sector_next = head_sector;
          record_antenna_next = 3'd0;
          beat_count_next = 8'd0;
        end else if (set_active && head_sector == set_sector && head_antenna == set_next_antenna) begin
          record_state_next = RESPONSE;
          record_sector_next = head_sector;
          record_antenna_next = head_antenna;
          beat_count_next = 8'd0;
        end else begin
          drop_event = 1'b1;
          break_event = set_active && set_delivered;
          set_active_next = 1'b0;
          set_delivered_next = 1'b0;
          record_state_next = SKIP;
          beat_count_next = RESPONSE_SKIP_FIRST;
        end
      end
    end else if (head_valid) begin
      // payload beat
      case (record_state)
        OUTSIDE: begin
          pop = 1'b1;
          drop_event = 1'b1;
          record_state_next = DISCARD;
        end
        DISCARD: begin
          pop = 1'b1;
        end
        SKIP: begin
          pop = 1'b1;
          beat_count_next = beat_count + 8'd1;
          if (beat_count == 8'd255) begin
            record_state_next = OUTSIDE;
          end
        end
        RESPONSE: begin
          if (response_free) begin
            pop = 1'b1;
            send_response = 1'b1;
            set_delivered_next = 1'b1;
            beat_count_next = beat_count + 8'd1;
            if (beat_count == RESPONSE_LAST_BEAT) begin
              record_state_next = OUTSIDE;
              set_next_antenna_next = record_antenna + 3'd1;
              if (record_antenna == 3'd7) begin
                set_active_next = 1'b0;
                set_delivered_next = 1'b0;
                responses_done_next[record_sector[2:0]] = 1'b1;
              end
            end
          end
        end
        FIELD: begin
          if (!field_granted) begin
            field_granted_next = (wait_free & (LANES'(1) << record_lane)) != '0;
          end else if (field_free) begin
            pop = 1'b1;
            send_field = 1'b1;
            field_started_next = 1'b1;
            beat_count_next = beat_count + 8'd1;
            if (beat_count == FIELD_LAST_BEAT) begin
              record_state_next = OUTSIDE;
              if (record_field) begin
                field1_done_next[record_sector[2:0]] = 1'b1;
              end else begin
                field0_done_next[record_sector[2:0]] = 1'b1;
              end
            end
          end
        end
        default: begin
          pop = 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_state <= OUTSIDE;
      beat_count <= 8'd0;
      record_sector <= 4'd0;
      record_antenna <= 3'd0;
      record_field <= 1'b0;
      field_granted <= 1'b0;
      field_started <= 1'b0;
      set_active <= 1'b0;
      set_sector <= 4'd0;
      set_next_antenna <= 3'd0;
      set_delivered <= 1'b0;
      responses_done <= 8'd0;
      field0_done <= 8'd0;
      field1_done <= 8'd0;
      lost_banks <= 2'b00;
      lost_lane <= 2'd0;
      lost_count <= 3'd0;
    end else begin
      record_state <= record_state_next;
      beat_count <= beat_count_next;
      record_sector <= record_sector_next;
      record_antenna <= record_antenna_next;
      record_field <= record_field_next;
      field_granted <= field_granted_next;
      field_started <= field_started_next;
      set_active <= set_active_next;
      set_sector <= set_sector_next;
      set_next_antenna <= set_next_antenna_next;
      set_delivered <= set_delivered_next;
      responses_done <= responses_done_next;
      field0_done <= field0_done_next;
      field1_done <= field1_done_next;
      lost_banks <= lost_banks_next;
      lost_lane <= lost_lane_next;
      lost_count <= lost_count_next;
    end
  end

  // response output register
  logic response_data_clk;

  jd_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (send_response),
    .test_enable (scan_en),
    .gated_clk   (response_data_clk)
  );

  always_ff @(posedge response_data_clk) begin
    rsp_data <= head_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_out_valid <= 1'b0;
      rsp_first <= 1'b0;
      rsp_last <= 1'b0;
      rsp_sector <= 4'd0;
      rsp_antenna <= 3'd0;
    end else if (send_response) begin
      response_out_valid <= 1'b1;
      rsp_first <= beat_count == 8'd0;
      rsp_last <= beat_count == RESPONSE_LAST_BEAT;
      rsp_sector <= record_sector;
      rsp_antenna <= record_antenna;
    end else if (rsp_ready) begin
      response_out_valid <= 1'b0;
    end
  end

  assign rsp_valid = response_out_valid;

  // field output register
  logic field_data_clk;

  jd_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (send_field),
    .test_enable (scan_en),
    .gated_clk   (field_data_clk)
  );

  always_ff @(posedge field_data_clk) begin
    mf_data <= head_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      field_out_valid <= '0;
      mf_first <= 1'b0;
      mf_last <= 1'b0;
      mf_bank <= 1'b0;
      mf_field <= 1'b0;
    end else if (send_field) begin
      field_out_valid <= LANES'(1) << record_lane;
      mf_first <= beat_count == 8'd0;
      mf_last <= beat_count == FIELD_LAST_BEAT;
      mf_bank <= record_bank;
      mf_field <= record_field;
    end else begin
      field_out_valid <= field_out_valid & ~mf_ready;
    end
  end

  assign mf_valid = field_out_valid;

  // event pulses
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_break <= 1'b0;
      mf_abort <= '0;
      field_lost <= '0;
      field_lost_bank <= 1'b0;
      ev_drop <= 1'b0;
      ev_lost <= 1'b0;
    end else begin
      rsp_break <= break_event;
      mf_abort <= abort_event ? LANES'(1) << record_lane : '0;
      field_lost <= lost_banks != 2'b00 ? LANES'(1) << lost_lane : '0;
      field_lost_bank <= !lost_banks[0];
      ev_drop <= drop_event;
      ev_lost <= lost_count != 3'd0;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (!core_rst_n) push |-> count != 2'd2 || pop);
  assert property (@(posedge clk) disable iff (!core_rst_n) pop |-> head_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n)
    rsp_valid && !rsp_ready |=> rsp_valid && $stable(rsp_data) && $stable(rsp_antenna));
  assert property (@(posedge clk) disable iff (!core_rst_n) rsp_break |-> !rsp_valid);
  assert property (@(posedge clk) disable iff (!core_rst_n) $onehot0(mf_valid));
  assert property (@(posedge clk) disable iff (!core_rst_n)
    send_response |-> record_sector < 4'(SECTORS));

endmodule
