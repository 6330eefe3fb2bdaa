module hlu_regport (
  input  logic          reg_clk,
  input  logic          reg_reset_n,
  input  logic          reg_req,
  input  logic          reg_write,
  // verilator lint_off UNUSEDSIGNAL
  // byte lanes [1:0] and data bits above the widest field are not stored
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          scan_enable,
  output logic [1839:0] seeds,
  output logic          enable,
  output logic          clear_request,
  output logic          errinj_arm,
  output logic [7:0]    errinj_bit,
  input  logic          errinj_taken,
  input  logic          status_clear_busy,
  input  logic          status_idle,
  input  logic          status_open,
  input  logic [1:0]    count_lookups,
  input  logic [1:0]    count_hits,
  input  logic          count_update,
  input  logic          count_full,
  input  logic          count_inserted,
  input  logic          count_deleted,
  input  logic          count_clear,
  input  logic [5:0]    count_parity,
  input  logic          count_deferral
);

  localparam int SEED_ROWS = 184;
  localparam int SEED_KEYS = 46;
  localparam int COUNTERS = 6;
  localparam logic [2:0] COUNTER_OCCUPANCY = 3'd6;
  localparam logic [31:0] ID_VALUE = 32'h484C5501;

  // word addresses (byte address [11:2])
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CLEAR = 10'h003;
  localparam logic [9:0] WORD_ERRINJ = 10'h004;

  // reg_clk side: handshake state
  logic load_pending;
  logic held_request;
  logic port_ack;
  logic acknowledge_seen;
  logic port_idle;
  logic held_load;

  // reg_clk side: crossing data, no reset
  logic       held_clock;
  logic [9:0] held_address;
  logic [9:0] held_wdata;
  logic       held_write;
  logic        rdata_clock;
  logic [31:0] port_rdata;

  // clk side: handshake state
  logic request_seen;
  logic stage_execute;
  logic stage_select;
  logic core_acknowledge;
  logic core_idle;
  logic command_load;

  // clk side: command and read data, no reset
  logic        command_clock;
  logic [9:0]  command_address;
  logic [9:0]  command_wdata;
  logic        command_write;
  logic        read_clock;
  logic [9:0]  seed_read [4];
  logic [31:0] misc_read;
  logic [15:0] counter_low_read;
  logic [15:0] counter_high_read;
  logic        counter_carry_read;
  logic        hold_clock;
  logic [31:0] core_rdata;

  // address decode
  logic                 word_low;
  logic                 word_seed;
  logic [SEED_KEYS-1:0] key_select;
  logic                 write_go;
  logic                 seed_write;
  logic [SEED_ROWS-1:0] seed_row_write;
  logic [9:0]           seed_select [4];
  logic [9:0]           seed_data;

  // counters
  logic [1:0]  lookups_count;
  logic [1:0]  hits_count;
  logic        update_count;
  logic        full_count;
  logic [5:0]  parity_count;
  logic        deferral_count;
  logic [5:0]  counter_increment [COUNTERS];
  logic [15:0] counter_low [COUNTERS];
  logic [15:0] counter_high [COUNTERS];
  logic        counter_carry [COUNTERS];
  logic        inserted_count;
  logic        deleted_count;
  logic        clear_count;
  logic [15:0] occupancy;

  // reg_clk handshake
  // The held data loads one edge before held_request rises. A reset that
  // asserts at the load edge can then leave a partial load behind, but never
  // a request for it.
  assign port_idle = ~load_pending & ~held_request & ~port_ack & ~acknowledge_seen;
  assign held_load = port_idle & reg_req & reg_reset_n;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      load_pending <= 1'b0;
      held_request <= 1'b0;
      port_ack <= 1'b0;
    end else begin
      load_pending <= held_load;
      held_request <= load_pending | (held_request & ~acknowledge_seen);
      port_ack <= (held_request & acknowledge_seen) | (port_ack & reg_req);
    end
  end

  hlu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clock    (reg_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  // held command
  hlu_clock_gate u_held_gate (
    .clock       (reg_clk),
    .enable      (held_load),
    .test_enable (scan_enable),
    .gated_clock (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_address <= reg_addr[11:2];
    held_wdata <= reg_wdata[9:0];
    held_write <= reg_write;
  end

  // read data from the core
  hlu_clock_gate u_rdata_gate (
    .clock       (reg_clk),
    .enable      (held_request & acknowledge_seen),
    .test_enable (scan_enable),
    .gated_clock (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    port_rdata <= core_rdata;
  end

  // reg_ack drops with the reset before any edge
  assign reg_ack = port_ack & reg_reset_n;
  assign reg_rdata = port_rdata & {32{reg_ack}};

  // clk handshake
  hlu_sync #(.WIDTH(1)) u_request_sync (
    .clock    (clk),
    .data_in  (held_request),
    .data_out (request_seen)
  );

  assign core_idle = ~stage_execute & ~stage_select & ~core_acknowledge;
  assign command_load = request_seen & core_idle;

  // A request withdrawn by a register port reset gets no acknowledge, so no
  // stale acknowledge can meet the next request.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stage_execute <= 1'b0;
      stage_select <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      stage_execute <= command_load;
      stage_select <= stage_execute;
      core_acknowledge <= request_seen & (stage_select | core_acknowledge);
    end
  end

  // command capture
  hlu_clock_gate u_command_gate (
    .clock       (clk),
    .enable      (command_load),
    .test_enable (scan_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_address <= held_address;
    command_wdata <= held_wdata;
    command_write <= held_write;
  end

  // address decode
  assign word_low = command_address[9:4] == 6'd0;
  assign word_seed = command_address[9:8] == 2'b01;

  for (genvar k = 0; k < SEED_KEYS; k++) begin : g_key
    assign key_select[k] = command_address[5:0] == 6'(k);
  end

  assign write_go = stage_execute & command_write;
  assign seed_write = write_go & word_seed & ~enable & (command_address[5:0] < 6'(SEED_KEYS));

  for (genvar row = 0; row < SEED_ROWS; row++) begin : g_row
    assign seed_row_write[row] = seed_write & (command_address[7:6] == 2'(row / SEED_KEYS)) & key_select[row % SEED_KEYS];
  end

  // seed rows
  // Every row gate opens in reset and the shared row data is forced to zero,
  // which gives each row a synchronous clear without a gate per bit.
  assign seed_data = core_reset_n ? command_wdata : '0;

  for (genvar row = 0; row < SEED_ROWS; row++) begin : g_seed
    logic       row_clock;
    logic [9:0] row_value;

    hlu_clock_gate u_gate (
      .clock       (clk),
      .enable      (seed_row_write[row] | ~core_reset_n),
      .test_enable (scan_enable),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_value <= seed_data;
    end

    assign seeds[row*10 +: 10] = row_value;
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
      clear_request <= 1'b0;
      errinj_arm <= 1'b0;
      errinj_bit <= '0;
    end else begin
      clear_request <= seed_write | (write_go & (command_address == WORD_CLEAR) & command_wdata[0] & ~enable);
      if (write_go && command_address == WORD_CTRL) begin
        enable <= command_wdata[0];
      end
      if (write_go && command_address == WORD_ERRINJ) begin
        errinj_arm <= command_wdata[8];
        errinj_bit <= command_wdata[7:0];
      end else if (errinj_taken) begin
        errinj_arm <= 1'b0;
      end
    end
  end

  // counter inputs
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      lookups_count <= '0;
      hits_count <= '0;
      update_count <= 1'b0;
      full_count <= 1'b0;
      parity_count <= '0;
      deferral_count <= 1'b0;
      inserted_count <= 1'b0;
      deleted_count <= 1'b0;
      clear_count <= 1'b0;
    end else begin
      lookups_count <= count_lookups;
      hits_count <= count_hits;
      update_count <= count_update;
      full_count <= count_full;
      parity_count <= count_parity;
      deferral_count <= count_deferral;
      inserted_count <= count_inserted;
      deleted_count <= count_deleted;
      clear_count <= count_clear;
    end
  end

  assign counter_increment[0] = {4'd0, lookups_count};
  assign counter_increment[1] = {4'd0, hits_count};
  assign counter_increment[2] = {5'd0, update_count};
  assign counter_increment[3] = {5'd0, full_count};
  assign counter_increment[4] = parity_count;
  assign counter_increment[5] = {5'd0, deferral_count};

  // event counters
  // The carry out of the low half is registered and added to the high half
  // one cycle later, so a read adds the pending carry back in.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!core_reset_n) begin
        counter_low[i] <= '0;
        counter_carry[i] <= 1'b0;
        counter_high[i] <= '0;
      end else begin
        {counter_carry[i], counter_low[i]} <= {1'b0, counter_low[i]} + {11'd0, counter_increment[i]};
        counter_high[i] <= counter_high[i] + {15'd0, counter_carry[i]};
      end
    end
  end

  // OCCUPANCY: up for each update that finished INSERTED, down for each that
  // finished DELETED, modulo 2^16, and 0 from the start of every table clear.
  // It changes at the same edge as UPDATES.
  always_ff @(posedge clk) begin
    if (!core_reset_n || clear_count) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {15'd0, inserted_count} - {15'd0, deleted_count};
    end
  end

  // read, first stage
  hlu_clock_gate u_read_gate (
    .clock       (clk),
    .enable      (stage_execute),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      seed_select[s] = '0;
      for (int k = 0; k < SEED_KEYS; k++) begin
        seed_select[s] = seed_select[s] | (seeds[(s*SEED_KEYS + k)*10 +: 10] & {10{key_select[k]}});
      end
    end
  end

  always_ff @(posedge read_clock) begin
    for (int s = 0; s < 4; s++) begin
      seed_read[s] <= seed_select[s];
    end
  end

  always_ff @(posedge read_clock) begin
    case (command_address[2:0])
      WORD_ID[2:0]: misc_read <= ID_VALUE;
      WORD_CTRL[2:0]: misc_read <= {31'd0, enable};
      WORD_STATUS[2:0]: misc_read <= {29'd0, status_open, status_idle, status_clear_busy};
      WORD_ERRINJ[2:0]: misc_read <= {23'd0, errinj_arm, errinj_bit};
      default: misc_read <= '0;
    endcase
  end

  always_ff @(posedge read_clock) begin
    counter_low_read <= '0;
    counter_high_read <= '0;
    counter_carry_read <= 1'b0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (command_address[2:0] == 3'(i)) begin
        counter_low_read <= counter_low[i];
        counter_high_read <= counter_high[i];
        counter_carry_read <= counter_carry[i];
      end
    end
    if (command_address[2:0] == COUNTER_OCCUPANCY) begin
      counter_low_read <= occupancy;
    end
  end

  // read, second stage
  hlu_clock_gate u_hold_gate (
    .clock       (clk),
    .enable      (stage_select & request_seen),
    .test_enable (scan_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (word_seed) begin
      core_rdata <= {22'd0, seed_read[command_address[7:6]]};
    end else if (word_low && !command_address[3]) begin
      core_rdata <= misc_read;
    end else if (word_low) begin
      core_rdata <= {counter_high_read + {15'd0, counter_carry_read}, counter_low_read};
    end else begin
      core_rdata <= '0;
    end
  end

endmodule
