module hlu_reorder
  import hlu_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,
  input  logic                                        scan_enable,
  input  logic [1:0]                                  issue_valid,
  input  logic [1:0][SEQ_WIDTH-1:0]                   issue_seq,
  input  logic                                        issue_update,
  input  logic [SUBTABLES-1:0][1:0]                   lane_hit,
  input  logic [SUBTABLES-1:0][1:0][RESULT_WIDTH-1:0] lane_result,
  input  logic [SUBTABLES-1:0][1:0][SLOTS-1:0]        lane_slot_error,
  output logic                                        res0_valid,
  output logic                                        res0_hit,
  output logic [RESULT_WIDTH-1:0]                     res0_result,
  output logic                                        res1_valid,
  output logic                                        res1_hit,
  output logic [RESULT_WIDTH-1:0]                     res1_result,
  output logic [SEQ_WIDTH:0]                          retire_pointer,
  output logic [1:0]                                  count_lookups,
  output logic [1:0]                                  count_hits,
  output logic [5:0]                                  count_parity
);

  localparam int SKIP_BIT = RESULT_WIDTH + 1;
  localparam int ENTRY_WIDTH = RESULT_WIDTH + 2;

  // sequence numbers follow the keys down the pipeline
  logic [1:0]                valid3;
  logic [1:0]                valid4;
  logic [1:0]                valid5;
  logic [1:0][SEQ_WIDTH-1:0] seq3;
  logic [1:0][SEQ_WIDTH-1:0] seq4;
  logic [1:0][SEQ_WIDTH-1:0] seq5;
  logic                      update3;
  logic                      update4;
  logic                      update5;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid3 <= '0;
      valid4 <= '0;
      valid5 <= '0;
    end else begin
      valid3 <= issue_valid;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    seq3 <= issue_seq;
    seq4 <= seq3;
    seq5 <= seq4;
    update3 <= issue_update;
    update4 <= update3;
    update5 <= update4;
  end

  // merge: the lowest subtable with a hit wins
  logic [1:0][ENTRY_WIDTH-1:0] merged;

  for (genvar lane = 0; lane < 2; lane++) begin : g_merge
    logic [SUBTABLES-1:0] hits;
    logic [SUBTABLES-1:0] winner;
    logic [RESULT_WIDTH-1:0] result;

    for (genvar s = 0; s < SUBTABLES; s++) begin : g_subtable
      assign hits[s] = lane_hit[s][lane];
    end

    assign winner = hits & ~{|hits[2:0], |hits[1:0], hits[0], 1'b0};
    assign result = ({RESULT_WIDTH{winner[0]}} & lane_result[0][lane]) | ({RESULT_WIDTH{winner[1]}} & lane_result[1][lane]) | ({RESULT_WIDTH{winner[2]}} & lane_result[2][lane]) | ({RESULT_WIDTH{winner[3]}} & lane_result[3][lane]);
    assign merged[lane] = {(lane == 0) & update5, |hits, result};
  end

  // reorder entries, indexed by sequence number
  logic [REORDER_DEPTH-1:0]             done;
  logic [REORDER_DEPTH-1:0]             written;
  logic [REORDER_DEPTH-1:0]             retired;
  logic [REORDER_DEPTH*ENTRY_WIDTH-1:0] entries;

  for (genvar e = 0; e < REORDER_DEPTH; e++) begin : g_entry
    logic                   write0;
    logic                   write1;
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] stored;

    assign write0 = valid5[0] & (seq5[0] == SEQ_WIDTH'(e));
    assign write1 = valid5[1] & (seq5[1] == SEQ_WIDTH'(e));
    assign written[e] = write0 | write1;

    hlu_clock_gate u_entry_gate (
      .clock       (clk),
      .enable      (written[e]),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write0 ? merged[0] : merged[1];
    end

    assign entries[e * ENTRY_WIDTH +: ENTRY_WIDTH] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= '0;
    end else begin
      done <= (done & ~retired) | written;
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(|(written & done))) else $error("hlu_reorder: result written over one not yet returned");
    end
  end

  // retirement, two entries per cycle from the oldest
  logic [SEQ_WIDTH-1:0]                 oldest;
  logic [REORDER_DEPTH-1:0]             oldest_select;
  logic [REORDER_DEPTH-1:0]             following_select;
  logic [REORDER_DEPTH*ENTRY_WIDTH-1:0] oldest_masked;
  logic [REORDER_DEPTH*ENTRY_WIDTH-1:0] following_masked;
  logic [ENTRY_WIDTH-1:0]               oldest_entry;
  logic [ENTRY_WIDTH-1:0]               following_entry;
  logic                                 retire_oldest;
  logic                                 retire_following;
  logic                                 return_oldest;
  logic                                 return_following;

  assign oldest = retire_pointer[SEQ_WIDTH-1:0];
  assign oldest_select = REORDER_DEPTH'(1) << oldest;
  assign following_select = {oldest_select[REORDER_DEPTH-2:0], oldest_select[REORDER_DEPTH-1]};
  assign retire_oldest = |(done & oldest_select);
  assign retire_following = retire_oldest & (|(done & following_select));

  for (genvar e = 0; e < REORDER_DEPTH; e++) begin : g_read
    assign oldest_masked[e * ENTRY_WIDTH +: ENTRY_WIDTH] = {ENTRY_WIDTH{oldest_select[e]}} & entries[e * ENTRY_WIDTH +: ENTRY_WIDTH];
    assign following_masked[e * ENTRY_WIDTH +: ENTRY_WIDTH] = {ENTRY_WIDTH{following_select[e]}} & entries[e * ENTRY_WIDTH +: ENTRY_WIDTH];
  end

  always_comb begin
    oldest_entry = '0;
    following_entry = '0;
    for (int e = 0; e < REORDER_DEPTH; e++) begin
      oldest_entry = oldest_entry | oldest_masked[e * ENTRY_WIDTH +: ENTRY_WIDTH];
      following_entry = following_entry | following_masked[e * ENTRY_WIDTH +: ENTRY_WIDTH];
    end
  end

  // update entries retire without a result
  assign return_oldest = retire_oldest & ~oldest_entry[SKIP_BIT];
  assign return_following = retire_following & ~following_entry[SKIP_BIT];

  assign retired = (oldest_select & {REORDER_DEPTH{retire_oldest}}) | (following_select & {REORDER_DEPTH{retire_following}});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_pointer <= '0;
    end else begin
      retire_pointer <= retire_pointer + (SEQ_WIDTH+1)'(retire_oldest) + (SEQ_WIDTH+1)'(retire_following);
    end
  end

  // result registers
  logic res0_valid_q;
  logic res1_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res0_valid_q <= 1'b0;
      res1_valid_q <= 1'b0;
      res0_hit <= 1'b0;
      res0_result <= '0;
      res1_hit <= 1'b0;
      res1_result <= '0;
    end else begin
      res0_valid_q <= return_oldest | return_following;
      res1_valid_q <= return_oldest & return_following;
      if (return_oldest) begin
        res0_hit <= oldest_entry[RESULT_WIDTH];
        res0_result <= oldest_entry[RESULT_WIDTH-1:0];
      end else if (return_following) begin
        res0_hit <= following_entry[RESULT_WIDTH];
        res0_result <= following_entry[RESULT_WIDTH-1:0];
      end
      if (return_oldest & return_following) begin
        res1_hit <= following_entry[RESULT_WIDTH];
        res1_result <= following_entry[RESULT_WIDTH-1:0];
      end
    end
  end

  assign res0_valid = res0_valid_q & reset_n;
  assign res1_valid = res1_valid_q & reset_n;

  // counter increments
  logic [1:0] hits_returned;

  assign hits_returned = {res0_valid_q & res0_hit & res1_valid_q & res1_hit, (res0_valid_q & res0_hit) ^ (res1_valid_q & res1_hit)};
  assign count_lookups = {res1_valid_q, res0_valid_q & ~res1_valid_q};
  assign count_hits = hits_returned;

  logic [SUBTABLES*2*SLOTS-1:0] slot_errors;
  logic [5:0]                   parity_errors;

  assign slot_errors = lane_slot_error;

  always_comb begin
    parity_errors = '0;
    for (int n = 0; n < SUBTABLES * 2 * SLOTS; n++) begin
      parity_errors = parity_errors + 6'(slot_errors[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_parity <= '0;
    end else begin
      count_parity <= parity_errors;
    end
  end

endmodule
