module hlu_update
  import hlu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_enable,
  input  logic                                  upd_valid,
  output logic                                  upd_ready,
  input  logic [1:0]                            upd_op,
  input  logic [KEY_WIDTH-1:0]                  upd_key,
  input  logic [RESULT_WIDTH-1:0]               upd_result,
  output logic                                  upd_done,
  output logic [2:0]                            upd_status,
  input  logic                                  enable,
  input  logic                                  clear_request,
  input  logic                                  errinj_arm,
  input  logic [7:0]                            errinj_bit,
  output logic                                  errinj_taken,
  output logic                                  update_waiting,
  output logic [KEY_WIDTH-1:0]                  update_key,
  input  logic                                  inject_accept,
  input  logic                                  inject_active,
  input  logic [SUBTABLES-1:0][INDEX_WIDTH-1:0] inject_index,
  input  logic                                  issue_valid,
  input  logic                                  issue_update,
  input  logic [SUBTABLES-1:0]                  probe_hit,
  input  logic [SUBTABLES-1:0][1:0]             probe_slot,
  input  logic [SUBTABLES-1:0][SLOTS-1:0]       probe_free,
  input  logic [SUBTABLES-1:0][2:0]             probe_occupancy,
  input  logic                                  engine_empty,
  output logic [SUBTABLES*BANKS-1:0]            bank_write,
  output logic [ROW_WIDTH-1:0]                  write_row,
  output logic [SUBTABLES*BANKS-1:0]            write_block,
  output logic                                  load_zero,
  output logic [SUBTABLES-1:0]                  load_modified,
  output logic [1:0]                            modify_slot,
  output logic [SLOT_WIDTH-1:0]                 modify_data,
  output logic                                  flip_enable,
  output logic [7:0]                            flip_bit,
  output logic                                  status_clear_busy,
  output logic                                  status_idle,
  output logic                                  status_open,
  output logic                                  count_update,
  output logic                                  count_full,
  output logic                                  count_inserted,
  output logic                                  count_deleted,
  output logic                                  count_clear
);

  localparam logic [2:0] UPDATE_IDLE = 3'd0;
  localparam logic [2:0] UPDATE_WAIT = 3'd1;
  localparam logic [2:0] UPDATE_PROBE = 3'd2;
  localparam logic [2:0] UPDATE_MODIFY = 3'd3;
  localparam logic [2:0] UPDATE_ANNOUNCE = 3'd4;
  localparam logic [2:0] UPDATE_WRITE = 3'd5;

  localparam logic [2:0] CLEAR_OFF = 3'd0;
  localparam logic [2:0] CLEAR_PENDING = 3'd1;
  localparam logic [2:0] CLEAR_PREPARE = 3'd2;
  localparam logic [2:0] CLEAR_SETTLE = 3'd3;
  localparam logic [2:0] CLEAR_RUN = 3'd4;

  localparam int ALL_BANKS = SUBTABLES * BANKS;

  // port registers
  logic                    ready;
  logic                    accept;
  logic                    port_clock;
  logic [1:0]              op;
  logic [KEY_WIDTH-1:0]    key;
  logic [RESULT_WIDTH-1:0] result;

  assign upd_ready = ready & reset_n;
  assign accept = upd_valid & upd_ready;

  hlu_clock_gate u_port_gate (
    .clock       (clk),
    .enable      (ready),
    .test_enable (scan_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    op <= upd_op;
    key <= upd_key;
    result <= upd_result;
  end

  assign update_key = key;

  // op codes 2 and 3 are reserved
  logic reserved;

  assign reserved = op[1];

  // probe tracking
  logic [2:0]                           probe_stage;
  logic                                 probe_arrived;
  logic [SUBTABLES*INDEX_WIDTH-1:0]     probe_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_stage <= '0;
    end else begin
      probe_stage <= {probe_stage[1:0], issue_valid & issue_update};
    end
  end

  assign probe_arrived = probe_stage[2];

  always_ff @(posedge clk) begin
    if (inject_active) begin
      probe_index <= inject_index;
    end
  end

  // choice of bucket and slot
  logic [SUBTABLES*2-1:0]     slots_flat;
  logic [SUBTABLES*SLOTS-1:0] free_flat;
  logic [SUBTABLES*3-1:0]     occupancy_flat;
  logic [SUBTABLES-1:0]       hit_first;
  logic [SUBTABLES-1:0]       emptiest;
  logic [SUBTABLES-1:0]       target;
  logic [1:0]                 chosen_slot;
  logic [SLOTS-1:0]           chosen_free;
  logic [2:0]                 chosen_occupancy;
  logic [INDEX_WIDTH-1:0]     chosen_index;
  logic [1:0]                 free_slot;
  logic                       found;
  logic                       room;
  logic                       insert;
  logic                       write_needed;
  logic [2:0]                 outcome;
  logic [ALL_BANKS-1:0]       chosen_banks;

  assign slots_flat = probe_slot;
  assign free_flat = probe_free;
  assign occupancy_flat = probe_occupancy;
  assign found = |probe_hit;
  assign hit_first = probe_hit & ~{|probe_hit[2:0], |probe_hit[1:0], probe_hit[0], 1'b0};

  // least occupied bucket, lowest subtable on a tie
  always_comb begin
    for (int s = 0; s < SUBTABLES; s++) begin
      emptiest[s] = 1'b1;
      for (int t = 0; t < SUBTABLES; t++) begin
        if (t < s) begin
          emptiest[s] = emptiest[s] & (occupancy_flat[s * 3 +: 3] < occupancy_flat[t * 3 +: 3]);
        end
        if (t > s) begin
          emptiest[s] = emptiest[s] & (occupancy_flat[s * 3 +: 3] <= occupancy_flat[t * 3 +: 3]);
        end
      end
    end
  end

  assign target = found ? hit_first : emptiest;

  always_comb begin
    chosen_slot = '0;
    chosen_free = '0;
    chosen_occupancy = '0;
    chosen_index = '0;
    chosen_banks = '0;
    for (int s = 0; s < SUBTABLES; s++) begin
      if (target[s]) begin
        chosen_slot = chosen_slot | slots_flat[s * 2 +: 2];
        chosen_free = chosen_free | free_flat[s * SLOTS +: SLOTS];
        chosen_occupancy = chosen_occupancy | occupancy_flat[s * 3 +: 3];
        chosen_index = chosen_index | probe_index[s * INDEX_WIDTH +: INDEX_WIDTH];
        chosen_banks[s * BANKS + int'(probe_index[s * INDEX_WIDTH +: BANK_WIDTH])] = 1'b1;
      end
    end
  end

  // a slot in error counts as free
  assign free_slot = chosen_free[0] ? 2'd0 : (chosen_free[1] ? 2'd1 : (chosen_free[2] ? 2'd2 : 2'd3));
  assign room = chosen_occupancy < 3'd4;
  assign insert = op == OP_INSERT;
  assign write_needed = found | (insert & room);

  always_comb begin
    if (insert) begin
      outcome = found ? STATUS_REPLACED : (room ? STATUS_INSERTED : STATUS_FULL);
    end else begin
      outcome = found ? STATUS_DELETED : STATUS_NOT_FOUND;
    end
  end

  // update sequence
  logic [2:0]           state;
  logic [2:0]           state_next;
  logic [SUBTABLES-1:0] target_q;
  logic [1:0]           slot_q;
  logic [2:0]           outcome_q;
  logic [ALL_BANKS-1:0] banks_q;
  logic                 finish;
  logic [2:0]           finish_status;
  logic                 decide;
  logic                 upd_done_q;
  logic [2:0]           upd_status_q;

  assign decide = (state == UPDATE_PROBE) & probe_arrived;

  always_comb begin
    state_next = state;
    case (state)
      UPDATE_IDLE: begin
        if (accept) begin
          state_next = UPDATE_WAIT;
        end
      end
      UPDATE_WAIT: begin
        if (reserved) begin
          state_next = UPDATE_IDLE;
        end else if (inject_accept) begin
          state_next = UPDATE_PROBE;
        end
      end
      UPDATE_PROBE: begin
        if (probe_arrived) begin
          state_next = write_needed ? UPDATE_MODIFY : UPDATE_IDLE;
        end
      end
      UPDATE_MODIFY: begin
        state_next = UPDATE_ANNOUNCE;
      end
      UPDATE_ANNOUNCE: begin
        state_next = UPDATE_WRITE;
      end
      default: begin
        state_next = UPDATE_IDLE;
      end
    endcase
  end

  // upd_done follows the edge at which the macro takes the write
  assign finish = ((state == UPDATE_WAIT) & reserved) | (decide & ~write_needed) | (state == UPDATE_WRITE);
  assign finish_status = (state == UPDATE_WAIT) ? STATUS_BAD_OP : (decide ? outcome : outcome_q);

  always_ff @(posedge clk) begin
    if (decide) begin
      target_q <= target;
      slot_q <= found ? chosen_slot : free_slot;
      outcome_q <= outcome;
      banks_q <= chosen_banks;
    end
  end

  assign update_waiting = (state == UPDATE_WAIT) & ~reserved;
  assign load_modified = target_q & {SUBTABLES{state == UPDATE_MODIFY}};
  assign modify_slot = slot_q;
  assign modify_data = (op == OP_DELETE) ? '0 : {^{1'b1, result, key}, 1'b1, result, key};
  assign flip_enable = errinj_arm;
  assign flip_bit = errinj_bit;
  assign errinj_taken = (state == UPDATE_MODIFY) & errinj_arm;

  // table clear
  logic [2:0] clear_state;
  logic [2:0] clear_next;

  assign status_idle = engine_empty & (state == UPDATE_IDLE);
  assign status_clear_busy = clear_state != CLEAR_OFF;
  assign status_open = enable & ~status_clear_busy;

  always_comb begin
    clear_next = clear_state;
    case (clear_state)
      CLEAR_OFF: begin
        if (clear_request) begin
          clear_next = CLEAR_PENDING;
        end
      end
      CLEAR_PENDING: begin
        if (status_idle) begin
          clear_next = CLEAR_PREPARE;
        end
      end
      CLEAR_PREPARE: begin
        clear_next = CLEAR_SETTLE;
      end
      CLEAR_SETTLE: begin
        clear_next = CLEAR_RUN;
      end
      CLEAR_RUN: begin
        if (!clear_request && write_row == '1) begin
          clear_next = CLEAR_OFF;
        end
      end
      default: begin
        clear_next = CLEAR_OFF;
      end
    endcase
  end

  // The zero write data loads in the cycle before the block is announced, so
  // it is settled two cycles ahead of the first clear write.
  assign load_zero = clear_state == CLEAR_PREPARE;

  // sequence registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= UPDATE_IDLE;
      clear_state <= CLEAR_PENDING;
      ready <= 1'b0;
      upd_done_q <= 1'b0;
      upd_status_q <= '0;
      bank_write <= '0;
      write_block <= '0;
    end else begin
      state <= state_next;
      clear_state <= clear_next;
      ready <= enable & ~status_clear_busy & (state == UPDATE_IDLE) & ~accept;
      upd_done_q <= finish;
      upd_status_q <= finish ? finish_status : '0;
      bank_write <= (state_next == UPDATE_WRITE) ? banks_q : ((clear_next == CLEAR_RUN) ? '1 : '0);
      write_block <= (state_next == UPDATE_ANNOUNCE) ? banks_q : ((clear_next == CLEAR_SETTLE || clear_next == CLEAR_RUN) ? '1 : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      write_row <= chosen_index[INDEX_WIDTH-1:BANK_WIDTH];
    end else if (clear_state == CLEAR_SETTLE || (clear_state == CLEAR_RUN && clear_request)) begin
      write_row <= '0;
    end else if (clear_state == CLEAR_RUN) begin
      write_row <= write_row + ROW_WIDTH'(1);
    end
  end

  // done and status
  assign upd_done = upd_done_q & reset_n;
  assign upd_status = upd_status_q & {3{reset_n}};
  assign count_update = upd_done_q;
  assign count_full = upd_done_q & (upd_status_q == STATUS_FULL);

  // occupancy: inserted and deleted entries, and a clear that has started
  // (left the pending state, so every update accepted before it has finished)
  assign count_inserted = upd_done_q & (upd_status_q == STATUS_INSERTED);
  assign count_deleted = upd_done_q & (upd_status_q == STATUS_DELETED);
  assign count_clear = status_clear_busy & (clear_state != CLEAR_PENDING);

endmodule
