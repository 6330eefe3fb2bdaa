module hlu_subtable
  import hlu_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_enable,
  input  logic [1:0]                   issue_valid,
  input  logic [1:0][KEY_WIDTH-1:0]    issue_key,
  input  logic [1:0][INDEX_WIDTH-1:0]  issue_index,
  input  logic                         issue_update,
  input  logic [BANKS-1:0]             bank_write,
  input  logic [ROW_WIDTH-1:0]         write_row,
  input  logic [BANKS-1:0]             write_block,
  input  logic                         load_zero,
  input  logic                         load_modified,
  input  logic [1:0]                   modify_slot,
  input  logic [SLOT_WIDTH-1:0]        modify_data,
  input  logic                         flip_enable,
  input  logic [7:0]                   flip_bit,
  output logic [1:0]                   lane_hit,
  output logic [1:0][RESULT_WIDTH-1:0] lane_result,
  output logic [1:0][SLOTS-1:0]        lane_slot_error,
  output logic                         probe_hit,
  output logic [1:0]                   probe_slot,
  output logic [SLOTS-1:0]             probe_free,
  output logic [2:0]                   probe_occupancy
);

  logic [BANKS-1:0][BUCKET_WIDTH-1:0] read_data;
  logic [BUCKET_WIDTH-1:0]            write_data;

  // bank addresses and enables
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 lookup0;
    logic                 lookup1;
    logic                 chip_enable;
    logic [ROW_WIDTH-1:0] address;

    assign lookup0 = issue_valid[0] & (issue_index[0][BANK_WIDTH-1:0] == BANK_WIDTH'(b));
    assign lookup1 = issue_valid[1] & (issue_index[1][BANK_WIDTH-1:0] == BANK_WIDTH'(b));
    assign chip_enable = bank_write[b] | lookup0 | lookup1;
    assign address = bank_write[b] ? write_row : (lookup0 ? issue_index[0][INDEX_WIDTH-1:BANK_WIDTH] : issue_index[1][INDEX_WIDTH-1:BANK_WIDTH]);

    hlu_sram u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (bank_write[b]),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data[b])
    );

    always @(posedge clk) begin
      if (reset_n) begin
        assert (!(bank_write[b] && (lookup0 || lookup1))) else $error("hlu_subtable: lookup on bank %0d while it is written", b);
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n && issue_valid[0] && issue_valid[1] && (issue_index[0][BANK_WIDTH-1:0] == issue_index[1][BANK_WIDTH-1:0])) begin
      assert (issue_index[0] == issue_index[1]) else $error("hlu_subtable: two rows of one bank issued together");
    end
  end

  // stage 3: macro access
  logic [1:0]                  valid3;
  logic [1:0][BANKS-1:0]       bank3;
  logic [1:0][KEY_WIDTH-1:0]   key3;
  logic                        update3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid3 <= '0;
    end else begin
      valid3 <= issue_valid;
    end
  end

  // stage 4: capture and compare
  logic [1:0]                   valid4;
  logic [1:0][KEY_WIDTH-1:0]    key4;
  logic                         update4;
  logic [1:0][BUCKET_WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid4 <= '0;
    end else begin
      valid4 <= valid3;
    end
  end

  logic [1:0]                   hit;
  logic [1:0][RESULT_WIDTH-1:0] result;
  logic [1:0][SLOTS-1:0]        slot_error;
  // verilator lint_off UNUSEDSIGNAL
  // lane 1 never carries an update probe
  logic [1:0][1:0]              hit_slot;
  logic [1:0][SLOTS-1:0]        slot_free;
  logic [1:0][2:0]              occupancy;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic                    capture_clock;
    logic [BUCKET_WIDTH-1:0] selected;
    logic [BUCKET_WIDTH-1:0] captured;
    logic [KEY_WIDTH-1:0]    captured_key;

    always_ff @(posedge clk) begin
      if (issue_valid[lane]) begin
        bank3[lane] <= BANKS'(1) << issue_index[lane][BANK_WIDTH-1:0];
        key3[lane] <= issue_key[lane];
      end
    end

    // read crossbar
    assign selected = ({BUCKET_WIDTH{bank3[lane][0]}} & read_data[0]) | ({BUCKET_WIDTH{bank3[lane][1]}} & read_data[1]) | ({BUCKET_WIDTH{bank3[lane][2]}} & read_data[2]) | ({BUCKET_WIDTH{bank3[lane][3]}} & read_data[3]);

    hlu_clock_gate u_capture_gate (
      .clock       (clk),
      .enable      (valid3[lane]),
      .test_enable (scan_enable),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= selected;
      captured_key <= key3[lane];
    end

    assign capture[lane] = captured;
    assign key4[lane] = captured_key;

    hlu_compare u_compare (
      .key        (key4[lane]),
      .bucket     (capture[lane]),
      .hit        (hit[lane]),
      .hit_slot   (hit_slot[lane]),
      .result     (result[lane]),
      .slot_free  (slot_free[lane]),
      .slot_error (slot_error[lane]),
      .occupancy  (occupancy[lane])
    );

    // stage 5: compare results
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        lane_hit[lane] <= 1'b0;
        lane_slot_error[lane] <= '0;
      end else begin
        lane_hit[lane] <= valid4[lane] & hit[lane];
        lane_slot_error[lane] <= slot_error[lane] & {SLOTS{valid4[lane]}};
      end
    end

    always_ff @(posedge clk) begin
      if (valid4[lane]) begin
        lane_result[lane] <= result[lane];
      end
    end
  end

  // update probe, always on lane 0
  logic probe4;

  always_ff @(posedge clk) begin
    if (issue_valid[0]) begin
      update3 <= issue_update;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3[0]) begin
      update4 <= update3;
    end
  end

  assign probe4 = valid4[0] & update4;

  always_ff @(posedge clk) begin
    if (probe4) begin
      probe_hit <= hit[0];
      probe_slot <= hit_slot[0];
      probe_free <= slot_free[0];
      probe_occupancy <= occupancy[0];
    end
  end

  // bucket for the update write
  logic                    take_probe;
  logic [BUCKET_WIDTH-1:0] write_data_next;
  logic                    write_data_load;
  logic                    write_data_clock;

  assign take_probe = probe4 & ~load_modified & ~load_zero;

  for (genvar n = 0; n < SLOTS; n++) begin : g_slot
    logic                  replace;
    logic                  keep;
    logic [SLOT_WIDTH-1:0] flip;

    assign replace = load_modified & (modify_slot == 2'(n));
    assign keep = load_modified & (modify_slot != 2'(n));
    assign flip = (load_modified && flip_enable && flip_bit[7:6] == 2'(n)) ? (SLOT_WIDTH'(1) << flip_bit[5:0]) : '0;
    assign write_data_next[n * SLOT_WIDTH +: SLOT_WIDTH] = (({SLOT_WIDTH{replace}} & modify_data) | ({SLOT_WIDTH{keep}} & write_data[n * SLOT_WIDTH +: SLOT_WIDTH]) | ({SLOT_WIDTH{take_probe}} & capture[0][n * SLOT_WIDTH +: SLOT_WIDTH])) ^ flip;
  end

  assign write_data_load = load_zero | load_modified | probe4;

  hlu_clock_gate u_write_data_gate (
    .clock       (clk),
    .enable      (write_data_load),
    .test_enable (scan_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    write_data <= write_data_next;
  end

  // The write data is timed as a two-cycle path to the macros, so it must
  // hold its value from the cycle before a bank write to the cycle after it.
  always @(posedge clk) begin
    if (reset_n && ((|write_block) || (|bank_write))) begin
      assert (!write_data_load) else $error("hlu_subtable: write data changed next to a bank write");
    end
  end

endmodule
