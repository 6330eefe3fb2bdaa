`timescale 1ns/1ps

module hlu_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 256;
  localparam real HALF_PERIOD_NS = 5.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) reg_clk = ~reg_clk;

  // shift mode, resets released through the bypass, functional inputs quiet
  hlu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .lk0_valid   (1'b0),
    .lk0_ready   (),
    .lk0_key     (46'd0),
    .lk1_valid   (1'b0),
    .lk1_ready   (),
    .lk1_key     (46'd0),
    .res0_valid  (),
    .res0_hit    (),
    .res0_result (),
    .res1_valid  (),
    .res1_hit    (),
    .res1_result (),
    .upd_valid   (1'b0),
    .upd_ready   (),
    .upd_op      (2'd0),
    .upd_key     (46'd0),
    .upd_result  (16'd0),
    .upd_done    (),
    .upd_status  (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   ()
  );

  int length [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH+CHECKED_BITS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int steps;
  int failures;
  int value;
  logic expected;
  logic [31:0] state;

  initial begin
    failures = 0;
    steps = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > steps) begin
        steps = length[chain];
      end
    end
    steps = steps + CHECKED_BITS - 1;

    // xorshift pattern of its own for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int step = 1; step <= steps; step++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][step] = state[0];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end

    // Bit t enters on rising edge t. Every stage inverts, so after edge m the scan
    // output holds bit m - length + 1, inverted when the length is odd.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][1];
    end
    for (int edge_count = 1; edge_count <= steps; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = pattern[chain][edge_count - length[chain] + 1] ^ (length[chain] % 2 == 1);
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (unknown[chain] <= 3) begin
              $display("SCAN FAIL chain %0d edge %0d: scan_out is %b", chain, edge_count, scan_out[chain]);
            end
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("SCAN FAIL chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count,
                       scan_out[chain], expected);
            end
          end
        end
        if (edge_count < steps) begin
          scan_in[chain] = pattern[chain][edge_count + 1];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d bits checked, %0d mismatched, %0d unknown", chain,
               length[chain], checked[chain], mismatches[chain], unknown[chain]);
      if (checked[chain] == 0 || mismatches[chain] != 0 || unknown[chain] != 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
