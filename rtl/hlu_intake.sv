module hlu_intake
  import hlu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       lk0_valid,
  input  logic [KEY_WIDTH-1:0]                       lk0_key,
  output logic                                       lk0_ready,
  input  logic                                       lk1_valid,
  input  logic [KEY_WIDTH-1:0]                       lk1_key,
  output logic                                       lk1_ready,
  input  logic [SEED_WIDTH-1:0]                      seeds,
  input  logic                                       enable,
  input  logic                                       clear_busy,
  input  logic                                       update_waiting,
  input  logic [KEY_WIDTH-1:0]                       update_key,
  output logic                                       inject_accept,
  output logic                                       inject_active,
  input  logic [$clog2(WINDOW_DEPTH+1)-1:0]          window_occupancy,
  input  logic [1:0]                                 window_granted,
  input  logic [SEQ_WIDTH:0]                         retire_pointer,
  output logic [1:0]                                 entry_valid,
  output logic [1:0][KEY_WIDTH-1:0]                  entry_key,
  output logic [1:0][SUBTABLES-1:0][INDEX_WIDTH-1:0] entry_index,
  output logic [1:0][SEQ_WIDTH-1:0]                  entry_seq,
  output logic [1:0]                                 entry_update,
  output logic                                       engine_empty
);

  localparam int COUNT_WIDTH = 7;

  logic                 ready;
  logic [1:0]           lane_valid;
  logic [KEY_WIDTH-1:0] lane0_key;
  logic [KEY_WIDTH-1:0] lane1_key;
  logic                 inject;
  logic [SEQ_WIDTH:0]   allocate_pointer;

  assign lk0_ready = ready & reset_n;
  assign lk1_ready = ready & reset_n;
  assign inject_active = inject;

  // lane input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lk1_valid & lk1_ready, lk0_valid & lk0_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      lane0_key <= lk0_key;
      lane1_key <= lk1_key;
    end
  end

  // The window takes keys in age order from entry 0, so a lone key moves to
  // entry 0. An update key is taken only in a cycle with both lanes empty.
  assign entry_valid[0] = lane_valid[0] | lane_valid[1] | inject;
  assign entry_valid[1] = lane_valid[0] & lane_valid[1];
  assign entry_key[0] = lane_valid[0] ? lane0_key : (inject ? update_key : lane1_key);
  assign entry_key[1] = lane1_key;
  assign entry_update = {1'b0, inject};
  assign entry_seq[0] = allocate_pointer[SEQ_WIDTH-1:0];
  assign entry_seq[1] = allocate_pointer[SEQ_WIDTH-1:0] + SEQ_WIDTH'(1);

  // H3 hashes
  for (genvar s = 0; s < SUBTABLES; s++) begin : g_subtable
    for (genvar j = 0; j < INDEX_WIDTH; j++) begin : g_bit
      logic [KEY_WIDTH-1:0] column;

      for (genvar k = 0; k < KEY_WIDTH; k++) begin : g_key
        assign column[k] = seeds[(s * KEY_WIDTH + k) * INDEX_WIDTH + j];
      end

      assign entry_index[0][s][j] = ^(entry_key[0] & column);
      assign entry_index[1][s][j] = ^(entry_key[1] & column);
    end
  end

  // sequence numbers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocate_pointer <= '0;
    end else begin
      allocate_pointer <= allocate_pointer + (SEQ_WIDTH+1)'(entry_valid[0]) + (SEQ_WIDTH+1)'(entry_valid[1]);
    end
  end

  // Room is counted for the keys that the open ports could still deliver:
  // keys in the lane registers, up to two more at the next edge (or an
  // update key), and the two that a ready raised now would admit. Keys
  // granted in this cycle leave the window before those arrive, and so does
  // one more in the next two cycles, since only an update write stops the
  // grant and writes never come in consecutive cycles.
  logic [COUNT_WIDTH-1:0] lanes;
  logic [COUNT_WIDTH-1:0] arrivals;
  logic [COUNT_WIDTH-1:0] window_need;
  logic [COUNT_WIDTH-1:0] window_need_single;
  logic [SEQ_WIDTH:0]     allocated;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic                   granted_one;
  logic                   granted_two;
  logic                   window_fits;
  logic                   window_fits_single;
  logic                   reorder_fits;
  logic                   reorder_fits_single;
  logic                   ready_next;

  assign lanes = COUNT_WIDTH'(lane_valid[0]) + COUNT_WIDTH'(lane_valid[1]) + COUNT_WIDTH'(inject);
  assign arrivals = ready ? COUNT_WIDTH'(2) : COUNT_WIDTH'(update_waiting);
  assign window_need = COUNT_WIDTH'(window_occupancy) + lanes + arrivals + COUNT_WIDTH'(2);
  assign window_need_single = COUNT_WIDTH'(window_occupancy) + lanes + COUNT_WIDTH'(1);
  assign allocated = allocate_pointer - retire_pointer;
  assign outstanding = COUNT_WIDTH'(allocated) + lanes;
  assign granted_one = window_granted[0] | window_granted[1];
  assign granted_two = window_granted[0] & window_granted[1];

  assign window_fits = (window_need <= COUNT_WIDTH'(WINDOW_DEPTH + 1)) | (granted_one & (window_need <= COUNT_WIDTH'(WINDOW_DEPTH + 2))) | (granted_two & (window_need <= COUNT_WIDTH'(WINDOW_DEPTH + 3)));
  assign window_fits_single = (window_need_single <= COUNT_WIDTH'(WINDOW_DEPTH)) | (granted_one & (window_need_single <= COUNT_WIDTH'(WINDOW_DEPTH + 1))) | (granted_two & (window_need_single <= COUNT_WIDTH'(WINDOW_DEPTH + 2)));
  assign reorder_fits = (outstanding + arrivals + COUNT_WIDTH'(2)) <= COUNT_WIDTH'(REORDER_DEPTH);
  assign reorder_fits_single = (outstanding + COUNT_WIDTH'(1)) <= COUNT_WIDTH'(REORDER_DEPTH);

  assign inject_accept = update_waiting & ~ready & window_fits_single & reorder_fits_single;
  assign ready_next = enable & ~clear_busy & (~update_waiting | inject_accept) & window_fits & reorder_fits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      inject <= 1'b0;
    end else begin
      ready <= ready_next;
      inject <= inject_accept;
    end
  end

  assign engine_empty = ~lane_valid[0] & ~lane_valid[1] & ~inject & (allocate_pointer == retire_pointer);

endmodule
