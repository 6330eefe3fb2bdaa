module hlu_window
  import hlu_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                                       clk,
  input  logic                                       reset_n,
  input  logic                                       scan_enable,
  input  logic [1:0]                                 entry_valid,
  input  logic [1:0][KEY_WIDTH-1:0]                  entry_key,
  input  logic [1:0][SUBTABLES-1:0][INDEX_WIDTH-1:0] entry_index,
  input  logic [1:0][SEQ_WIDTH-1:0]                  entry_seq,
  input  logic [1:0]                                 entry_update,
  input  logic [SUBTABLES*BANKS-1:0]                 write_block,
  output logic [1:0]                                 issue_valid,
  output logic [1:0][KEY_WIDTH-1:0]                  issue_key,
  output logic [1:0][SUBTABLES-1:0][INDEX_WIDTH-1:0] issue_index,
  output logic [1:0][SEQ_WIDTH-1:0]                  issue_seq,
  output logic                                       issue_update,
  output logic [$clog2(DEPTH+1)-1:0]                 occupancy,
  output logic [1:0]                                 granted,
  output logic                                       deferral
);

  localparam int INDEX_LOW = KEY_WIDTH;
  localparam int INDICES = SUBTABLES * INDEX_WIDTH;
  localparam int SEQ_LOW = INDEX_LOW + INDICES;
  localparam int UPDATE_BIT = SEQ_LOW + SEQ_WIDTH;
  localparam int ENTRY_WIDTH = UPDATE_BIT + 1;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // position of pair (i, j), i < j, in the packed upper triangle
  function automatic int pair(input int i, input int j);
    return i * DEPTH - (i * (i + 1)) / 2 + j - i - 1;
  endfunction

  // same bank at a different row in any subtable
  function automatic logic bank_conflict(input logic [INDICES-1:0] a, input logic [INDICES-1:0] b);
    logic conflict;
    conflict = 1'b0;
    for (int s = 0; s < SUBTABLES; s++) begin
      conflict = conflict | ((a[s * INDEX_WIDTH +: BANK_WIDTH] == b[s * INDEX_WIDTH +: BANK_WIDTH]) & (a[s * INDEX_WIDTH + BANK_WIDTH +: ROW_WIDTH] != b[s * INDEX_WIDTH + BANK_WIDTH +: ROW_WIDTH]));
    end
    return conflict;
  endfunction

  // Pending keys are kept in age order: position 0 holds the oldest, and
  // issued keys are squeezed out as the queue moves down by up to two places
  // per cycle. The grant then needs no age search, because the oldest key is
  // always at position 0.
  logic [DEPTH-1:0]                  valid;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry;
  logic [PAIRS-1:0]                  conflict;

  logic [1:0][ENTRY_WIDTH-1:0]       entry_in;
  logic [DEPTH+1:0]                  valid_ext;
  logic [DEPTH+1:0][ENTRY_WIDTH-1:0] entry_ext;

  assign entry_in[0] = {entry_update[0], entry_seq[0], entry_index[0], entry_key[0]};
  assign entry_in[1] = {entry_update[1], entry_seq[1], entry_index[1], entry_key[1]};
  assign valid_ext = {2'b00, valid};
  assign entry_ext[DEPTH-1:0] = entry;
  assign entry_ext[DEPTH+1:DEPTH] = '0;

  // new keys against the window
  logic [1:0][DEPTH+1:0] new_conflict;
  logic                  pair_conflict;

  for (genvar e = 0; e < 2; e++) begin : g_new
    for (genvar p = 0; p < DEPTH; p++) begin : g_position
      assign new_conflict[e][p] = bank_conflict(entry_index[e], entry[p][INDEX_LOW +: INDICES]);
    end
    assign new_conflict[e][DEPTH+1:DEPTH] = 2'b00;
  end

  assign pair_conflict = bank_conflict(entry_index[0], entry_index[1]);

  // banks written by an update in the next cycle
  function automatic logic bank_blocked(input logic [INDICES-1:0] index, input logic [SUBTABLES*BANKS-1:0] block);
    logic hit;
    hit = 1'b0;
    for (int s = 0; s < SUBTABLES; s++) begin
      hit = hit | block[s * BANKS + int'(index[s * INDEX_WIDTH +: BANK_WIDTH])];
    end
    return hit;
  endfunction

  logic [DEPTH-1:0] blocked;

  for (genvar p = 0; p < DEPTH; p++) begin : g_blocked
    assign blocked[p] = bank_blocked(entry[p][INDEX_LOW +: INDICES], write_block);
  end

  // grant
  logic             first;
  logic             second;
  logic [DEPTH-1:0] candidate;
  logic [DEPTH-1:0] reach;
  logic [DEPTH-1:0] second_select;

  logic [DEPTH-1:0] oldest_conflict;
  logic [DEPTH-1:1] update;

  assign oldest_conflict[0] = 1'b0;

  for (genvar p = 1; p < DEPTH; p++) begin : g_oldest
    assign oldest_conflict[p] = conflict[pair(0, p)];
  end

  for (genvar p = 1; p < DEPTH; p++) begin : g_update
    assign update[p] = entry[p][UPDATE_BIT];
  end

  // An update probe is issued only as the oldest key, so it always travels
  // on lane 0 and each subtable needs one probe path.
  assign first = valid[0] & ~blocked[0];
  assign candidate = {valid[DEPTH-1:1] & ~blocked[DEPTH-1:1] & ~oldest_conflict[DEPTH-1:1] & ~update[DEPTH-1:1], 1'b0};

  for (genvar p = 0; p < DEPTH; p++) begin : g_reach
    assign reach[p] = |candidate[p:0];
  end

  assign second_select = candidate & ~{reach[DEPTH-2:0], 1'b0};
  assign second = reach[DEPTH-1];
  assign granted = {second, first};

  // queue movement: new position i takes old position i + shift
  logic [DEPTH:0]     reach_ext;
  logic [3*DEPTH-1:0] take;

  assign reach_ext = {reach[DEPTH-1], reach};

  for (genvar i = 0; i < DEPTH; i++) begin : g_take
    assign take[i] = ~first & ~reach_ext[i];
    assign take[DEPTH + i] = first ? ~reach_ext[i+1] : reach_ext[i];
    assign take[2 * DEPTH + i] = first & reach_ext[i+1];
  end

  logic [DEPTH-1:0]                  valid_shift;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry_shift;
  logic [1:0][DEPTH-1:0]             new_conflict_shift;

  for (genvar i = 0; i < DEPTH; i++) begin : g_shift
    logic keep;
    logic one;
    logic two;

    assign keep = take[i];
    assign one = take[DEPTH + i];
    assign two = take[2 * DEPTH + i];
    assign valid_shift[i] = (keep & valid_ext[i]) | (one & valid_ext[i+1]) | (two & valid_ext[i+2]);
    assign entry_shift[i] = ({ENTRY_WIDTH{keep}} & entry_ext[i]) | ({ENTRY_WIDTH{one}} & entry_ext[i+1]) | ({ENTRY_WIDTH{two}} & entry_ext[i+2]);
    assign new_conflict_shift[0][i] = (keep & new_conflict[0][i]) | (one & new_conflict[0][i+1]) | (two & new_conflict[0][i+2]);
    assign new_conflict_shift[1][i] = (keep & new_conflict[1][i]) | (one & new_conflict[1][i+1]) | (two & new_conflict[1][i+2]);
  end

  // new keys join behind the remaining ones
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] write_first;
  logic [DEPTH-1:0] write_second;

  assign free_first = ~valid_shift & {valid_shift[DEPTH-2:0], 1'b1};
  assign write_first = free_first & {DEPTH{entry_valid[0]}};
  assign write_second = {free_first[DEPTH-2:0], 1'b0} & {DEPTH{entry_valid[1]}};

  logic [DEPTH-1:0]                  valid_next;
  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] entry_next;
  logic [PAIRS-1:0]                  conflict_next;
  logic [DEPTH-1:0]                  position_load;

  assign valid_next = valid_shift | write_first | write_second;
  assign position_load = (valid & ~take[DEPTH-1:0]) | write_first | write_second;

  // positions only move down, so every pair keeps its order
  function automatic logic conflict_moved(input logic [3*DEPTH-1:0] shift, input logic [PAIRS-1:0] matrix, input int i, input int j);
    logic moved;
    moved = 1'b0;
    for (int a = 0; a < 3; a++) begin
      for (int b = a; b < 3; b++) begin
        if (j + b < DEPTH) begin
          moved = moved | (shift[a * DEPTH + i] & shift[b * DEPTH + j] & matrix[pair(i + a, j + b)]);
        end
      end
    end
    return moved;
  endfunction

  for (genvar i = 0; i < DEPTH; i++) begin : g_next
    assign entry_next[i] = ({ENTRY_WIDTH{write_first[i]}} & entry_in[0]) | ({ENTRY_WIDTH{write_second[i]}} & entry_in[1]) | ({ENTRY_WIDTH{~write_first[i] & ~write_second[i]}} & entry_shift[i]);

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      logic moved;
      logic joined_second;

      assign moved = conflict_moved(take, conflict, i, j);
      assign joined_second = write_first[i] ? pair_conflict : new_conflict_shift[1][i];
      assign conflict_next[pair(i, j)] = write_second[j] ? joined_second : write_first[j] ? new_conflict_shift[0][i] : moved;
    end
  end

  // queue registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    conflict <= conflict_next;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_position
    logic                   position_clock;
    logic [ENTRY_WIDTH-1:0] stored;

    hlu_clock_gate u_position_gate (
      .clock       (clk),
      .enable      (position_load[i]),
      .test_enable (scan_enable),
      .gated_clock (position_clock)
    );

    always_ff @(posedge position_clock) begin
      stored <= entry_next[i];
    end

    assign entry[i] = stored;
  end

  // issue registers
  localparam int LOOKUP_WIDTH = UPDATE_BIT;

  logic [DEPTH*LOOKUP_WIDTH-1:0] second_masked;
  logic [LOOKUP_WIDTH-1:0]       second_entry;
  logic [ENTRY_WIDTH-1:0]        issue_first;
  logic [LOOKUP_WIDTH-1:0]       issue_second;

  for (genvar p = 0; p < DEPTH; p++) begin : g_second
    assign second_masked[p * LOOKUP_WIDTH +: LOOKUP_WIDTH] = {LOOKUP_WIDTH{second_select[p]}} & entry[p][LOOKUP_WIDTH-1:0];
  end

  always_comb begin
    second_entry = '0;
    for (int p = 1; p < DEPTH; p++) begin
      second_entry = second_entry | second_masked[p * LOOKUP_WIDTH +: LOOKUP_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {second, first};
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      issue_first <= entry[0];
    end
    if (second) begin
      issue_second <= second_entry;
    end
  end

  assign issue_key[0] = issue_first[KEY_WIDTH-1:0];
  assign issue_index[0] = issue_first[INDEX_LOW +: INDICES];
  assign issue_seq[0] = issue_first[SEQ_LOW +: SEQ_WIDTH];
  assign issue_update = issue_first[UPDATE_BIT];
  assign issue_key[1] = issue_second[KEY_WIDTH-1:0];
  assign issue_index[1] = issue_second[INDEX_LOW +: INDICES];
  assign issue_seq[1] = issue_second[SEQ_LOW +: SEQ_WIDTH];

  // keys held back by a bank conflict or an update write
  logic held;

  assign held = |(valid & (blocked | (oldest_conflict & {DEPTH{first}})));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      deferral <= 1'b0;
    end else begin
      deferral <= held;
    end
  end

  always_comb begin
    occupancy = '0;
    for (int p = 0; p < DEPTH; p++) begin
      occupancy = occupancy + {{($clog2(DEPTH+1)-1){1'b0}}, valid[p]};
    end
  end

  always @(posedge clk) begin
    if (reset_n) begin
      assert (entry_valid[0] || !entry_valid[1]) else $error("hlu_window: second entry written without a first");
      assert (!entry_valid[0] || (|write_first)) else $error("hlu_window: no free position for a new key");
      assert (!entry_valid[1] || (|write_second)) else $error("hlu_window: no free position for a second key");
    end
  end

endmodule
