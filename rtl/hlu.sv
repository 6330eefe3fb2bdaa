module hlu
  import hlu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched after synthesis
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  input  logic        lk0_valid,
  output logic        lk0_ready,
  input  logic [45:0] lk0_key,
  input  logic        lk1_valid,
  output logic        lk1_ready,
  input  logic [45:0] lk1_key,
  output logic        res0_valid,
  output logic        res0_hit,
  output logic [15:0] res0_result,
  output logic        res1_valid,
  output logic        res1_hit,
  output logic [15:0] res1_result,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [1:0]  upd_op,
  input  logic [45:0] upd_key,
  input  logic [15:0] upd_result,
  output logic        upd_done,
  output logic [2:0]  upd_status,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  assign scan_out = '0;

  // resets
  logic core_reset_n;
  logic register_reset_n;

  hlu_reset_sync u_core_reset (
    .clock       (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  hlu_reset_sync u_register_reset (
    .clock       (reg_clk),
    .reset_in_n  (reg_rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (register_reset_n)
  );

  // register port
  logic [SEED_WIDTH-1:0] seeds;
  logic                  enable;
  logic                  clear_request;
  logic                  errinj_arm;
  logic [7:0]            errinj_bit;
  logic                  errinj_taken;
  logic                  status_clear_busy;
  logic                  status_idle;
  logic                  status_open;
  logic [1:0]            count_lookups;
  logic [1:0]            count_hits;
  logic                  count_update;
  logic                  count_full;
  logic                  count_inserted;
  logic                  count_deleted;
  logic                  count_clear;
  logic [5:0]            count_parity;
  logic                  count_deferral;

  hlu_regport u_regport (
    .reg_clk           (reg_clk),
    .reg_reset_n       (register_reset_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .scan_enable       (scan_en),
    .seeds             (seeds),
    .enable            (enable),
    .clear_request     (clear_request),
    .errinj_arm        (errinj_arm),
    .errinj_bit        (errinj_bit),
    .errinj_taken      (errinj_taken),
    .status_clear_busy (status_clear_busy),
    .status_idle       (status_idle),
    .status_open       (status_open),
    .count_lookups     (count_lookups),
    .count_hits        (count_hits),
    .count_update      (count_update),
    .count_full        (count_full),
    .count_inserted    (count_inserted),
    .count_deleted     (count_deleted),
    .count_clear       (count_clear),
    .count_parity      (count_parity),
    .count_deferral    (count_deferral)
  );

  // intake and hashing
  logic                                       update_waiting;
  logic [KEY_WIDTH-1:0]                       update_key;
  logic                                       inject_accept;
  logic                                       inject_active;
  logic [$clog2(WINDOW_DEPTH+1)-1:0]          window_occupancy;
  logic [1:0]                                 window_granted;
  logic [SEQ_WIDTH:0]                         retire_pointer;
  logic [1:0]                                 entry_valid;
  logic [1:0][KEY_WIDTH-1:0]                  entry_key;
  logic [1:0][SUBTABLES-1:0][INDEX_WIDTH-1:0] entry_index;
  logic [1:0][SEQ_WIDTH-1:0]                  entry_seq;
  logic [1:0]                                 entry_update;
  logic                                       engine_empty;

  hlu_intake #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_intake (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .lk0_valid        (lk0_valid),
    .lk0_key          (lk0_key),
    .lk0_ready        (lk0_ready),
    .lk1_valid        (lk1_valid),
    .lk1_key          (lk1_key),
    .lk1_ready        (lk1_ready),
    .seeds            (seeds),
    .enable           (enable),
    .clear_busy       (status_clear_busy),
    .update_waiting   (update_waiting),
    .update_key       (update_key),
    .inject_accept    (inject_accept),
    .inject_active    (inject_active),
    .window_occupancy (window_occupancy),
    .window_granted   (window_granted),
    .retire_pointer   (retire_pointer),
    .entry_valid      (entry_valid),
    .entry_key        (entry_key),
    .entry_index      (entry_index),
    .entry_seq        (entry_seq),
    .entry_update     (entry_update),
    .engine_empty     (engine_empty)
  );

  // probe window
  logic [SUBTABLES*BANKS-1:0]                 write_block;
  logic [1:0]                                 issue_valid;
  logic [1:0][KEY_WIDTH-1:0]                  issue_key;
  logic [1:0][SUBTABLES-1:0][INDEX_WIDTH-1:0] issue_index;
  logic [1:0][SEQ_WIDTH-1:0]                  issue_seq;
  logic                                       issue_update;

  hlu_window #(
    .DEPTH (WINDOW_DEPTH)
  ) u_window (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_enable  (scan_en),
    .entry_valid  (entry_valid),
    .entry_key    (entry_key),
    .entry_index  (entry_index),
    .entry_seq    (entry_seq),
    .entry_update (entry_update),
    .write_block  (write_block),
    .issue_valid  (issue_valid),
    .issue_key    (issue_key),
    .issue_index  (issue_index),
    .issue_seq    (issue_seq),
    .issue_update (issue_update),
    .occupancy    (window_occupancy),
    .granted      (window_granted),
    .deferral     (count_deferral)
  );

  // bank array and slot compare
  logic [SUBTABLES*BANKS-1:0]                  bank_write;
  logic [ROW_WIDTH-1:0]                        write_row;
  logic                                        load_zero;
  logic [SUBTABLES-1:0]                        load_modified;
  logic [1:0]                                  modify_slot;
  logic [SLOT_WIDTH-1:0]                       modify_data;
  logic                                        flip_enable;
  logic [7:0]                                  flip_bit;
  wire  [SUBTABLES-1:0][1:0]                   lane_hit;
  wire  [SUBTABLES-1:0][1:0][RESULT_WIDTH-1:0] lane_result;
  wire  [SUBTABLES-1:0][1:0][SLOTS-1:0]        lane_slot_error;
  wire  [SUBTABLES-1:0]                        probe_hit;
  wire  [SUBTABLES-1:0][1:0]                   probe_slot;
  wire  [SUBTABLES-1:0][SLOTS-1:0]             probe_free;
  wire  [SUBTABLES-1:0][2:0]                   probe_occupancy;

  for (genvar s = 0; s < SUBTABLES; s++) begin : g_subtable
    logic [1:0][INDEX_WIDTH-1:0] subtable_index;

    assign subtable_index[0] = issue_index[0][s];
    assign subtable_index[1] = issue_index[1][s];

    hlu_subtable u_subtable (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .scan_enable     (scan_en),
      .issue_valid     (issue_valid),
      .issue_key       (issue_key),
      .issue_index     (subtable_index),
      .issue_update    (issue_update),
      .bank_write      (bank_write[s * BANKS +: BANKS]),
      .write_row       (write_row),
      .write_block     (write_block[s * BANKS +: BANKS]),
      .load_zero       (load_zero),
      .load_modified   (load_modified[s]),
      .modify_slot     (modify_slot),
      .modify_data     (modify_data),
      .flip_enable     (flip_enable),
      .flip_bit        (flip_bit),
      .lane_hit        (lane_hit[s]),
      .lane_result     (lane_result[s]),
      .lane_slot_error (lane_slot_error[s]),
      .probe_hit       (probe_hit[s]),
      .probe_slot      (probe_slot[s]),
      .probe_free      (probe_free[s]),
      .probe_occupancy (probe_occupancy[s])
    );
  end

  // merge and reorder
  hlu_reorder u_reorder (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .issue_valid     (issue_valid),
    .issue_seq       (issue_seq),
    .issue_update    (issue_update),
    .lane_hit        (lane_hit),
    .lane_result     (lane_result),
    .lane_slot_error (lane_slot_error),
    .res0_valid      (res0_valid),
    .res0_hit        (res0_hit),
    .res0_result     (res0_result),
    .res1_valid      (res1_valid),
    .res1_hit        (res1_hit),
    .res1_result     (res1_result),
    .retire_pointer  (retire_pointer),
    .count_lookups   (count_lookups),
    .count_hits      (count_hits),
    .count_parity    (count_parity)
  );

  // updates and table clear
  hlu_update u_update (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .upd_valid         (upd_valid),
    .upd_ready         (upd_ready),
    .upd_op            (upd_op),
    .upd_key           (upd_key),
    .upd_result        (upd_result),
    .upd_done          (upd_done),
    .upd_status        (upd_status),
    .enable            (enable),
    .clear_request     (clear_request),
    .errinj_arm        (errinj_arm),
    .errinj_bit        (errinj_bit),
    .errinj_taken      (errinj_taken),
    .update_waiting    (update_waiting),
    .update_key        (update_key),
    .inject_accept     (inject_accept),
    .inject_active     (inject_active),
    .inject_index      (entry_index[0]),
    .issue_valid       (issue_valid[0]),
    .issue_update      (issue_update),
    .probe_hit         (probe_hit),
    .probe_slot        (probe_slot),
    .probe_free        (probe_free),
    .probe_occupancy   (probe_occupancy),
    .engine_empty      (engine_empty),
    .bank_write        (bank_write),
    .write_row         (write_row),
    .write_block       (write_block),
    .load_zero         (load_zero),
    .load_modified     (load_modified),
    .modify_slot       (modify_slot),
    .modify_data       (modify_data),
    .flip_enable       (flip_enable),
    .flip_bit          (flip_bit),
    .status_clear_busy (status_clear_busy),
    .status_idle       (status_idle),
    .status_open       (status_open),
    .count_update      (count_update),
    .count_full        (count_full),
    .count_inserted    (count_inserted),
    .count_deleted     (count_deleted),
    .count_clear       (count_clear)
  );

endmodule
