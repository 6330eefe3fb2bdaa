`timescale 1ns/1ps

module hlu_fourstate_tb;

  localparam real PERIOD_NS = 1.111;
  localparam real REG_PERIOD_NS = 4.0;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;

  reg lk0_valid = 1'b0;
  reg [45:0] lk0_key = 46'd0;
  reg lk1_valid = 1'b0;
  reg [45:0] lk1_key = 46'd0;
  reg upd_valid = 1'b0;
  reg [1:0] upd_op = 2'd0;
  reg [45:0] upd_key = 46'd0;
  reg [15:0] upd_result = 16'd0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;

  wire [7:0] scan_out;
  wire lk0_ready;
  wire lk1_ready;
  wire res0_valid;
  wire res0_hit;
  wire [15:0] res0_result;
  wire res1_valid;
  wire res1_hit;
  wire [15:0] res1_result;
  wire upd_ready;
  wire upd_done;
  wire [2:0] upd_status;
  wire reg_ack;
  wire [31:0] reg_rdata;

  hlu dut (
    .clk(clk), .rst_n(rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .lk0_valid(lk0_valid), .lk0_ready(lk0_ready), .lk0_key(lk0_key),
    .lk1_valid(lk1_valid), .lk1_ready(lk1_ready), .lk1_key(lk1_key),
    .res0_valid(res0_valid), .res0_hit(res0_hit), .res0_result(res0_result),
    .res1_valid(res1_valid), .res1_hit(res1_hit), .res1_result(res1_result),
    .upd_valid(upd_valid), .upd_ready(upd_ready), .upd_op(upd_op), .upd_key(upd_key),
    .upd_result(upd_result), .upd_done(upd_done), .upd_status(upd_status),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(1.4142);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  integer errors = 0;
  reg checking = 1'b0;

  task report(input [8*24-1:0] name, input [63:0] value);
    begin
      errors = errors + 1;
      $display("FOURSTATE FAIL %0.3f ns: %0s is %0b", $realtime, name, value);
      if (errors > 20) begin
        $display("FOURSTATE FAIL too many unknowns");
        $finish;
      end
    end
  endtask

  // control outputs at every edge of either clock, and data while it is valid
  task check_outputs;
    begin
      if (^{lk0_ready, lk1_ready} === 1'bx) report("lk*_ready", {lk0_ready, lk1_ready});
      if (upd_ready === 1'bx) report("upd_ready", upd_ready);
      if (^{res0_valid, res1_valid} === 1'bx) report("res*_valid", {res0_valid, res1_valid});
      if (upd_done === 1'bx) report("upd_done", upd_done);
      if (reg_ack === 1'bx) report("reg_ack", reg_ack);
      if (res0_valid === 1'b1 && ^{res0_hit, res0_result} === 1'bx) report("res0 data", {res0_hit, res0_result});
      if (res1_valid === 1'b1 && ^{res1_hit, res1_result} === 1'bx) report("res1 data", {res1_hit, res1_result});
      if (upd_done === 1'b1 && ^upd_status === 1'bx) report("upd_status", upd_status);
    end
  endtask

  integer results = 0;
  integer updates = 0;

  always @(posedge clk) if (checking) check_outputs;
  always @(posedge clk) begin
    if (res0_valid === 1'b1) results = results + 1;
    if (res1_valid === 1'b1) results = results + 1;
    if (upd_done === 1'b1) updates = updates + 1;
  end
  always @(posedge reg_clk) if (checking) check_outputs;

  reg [31:0] read_value;

  task register_access(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      waited = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b1 && waited < 100) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 100) report("reg_ack timeout", reg_ack);
      read_value = reg_rdata;
      if (!write && ^read_value === 1'bx) report("reg_rdata", read_value);
      @(negedge reg_clk);
      reg_req = 1'b0;
      waited = 0;
      @(posedge reg_clk);
      while (reg_ack !== 1'b0 && waited < 100) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
    end
  endtask

  integer i;

  initial begin
    #(2.3);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(0.01);
    checking = 1'b1;
    check_outputs;
    #(20 * PERIOD_NS + 10 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    #(0.4);
    rst_n = 1'b1;

    // wait out the clear, then enable and run a little traffic
    read_value = 32'd1;
    i = 0;
    while (read_value[0] !== 1'b0 && i < 100) begin
      register_access(1'b0, 12'h008, 32'd0);
      i = i + 1;
    end
    register_access(1'b1, 12'h400, 32'h155);
    register_access(1'b1, 12'h404, 32'h2AA);
    register_access(1'b1, 12'h004, 32'd1);
    i = 0;
    while (lk0_ready !== 1'b1 && i < 2000) begin
      @(posedge clk);
      i = i + 1;
    end

    @(negedge clk);
    upd_valid = 1'b1;
    upd_key = 46'h123;
    upd_result = 16'h4567;
    @(posedge clk);
    while (upd_ready !== 1'b1) @(posedge clk);
    @(negedge clk);
    upd_valid = 1'b0;
    for (i = 0; i < 40; i = i + 1) begin
      @(negedge clk);
      lk0_valid = 1'b1;
      lk0_key = (i % 3 == 0) ? 46'h123 : 46'(i);
      lk1_valid = i[0];
      lk1_key = 46'(i * 7);
    end
    @(negedge clk);
    lk0_valid = 1'b0;
    lk1_valid = 1'b0;
    repeat (40) @(posedge clk);
    register_access(1'b0, 12'h020, 32'd0);

    // a core reset alone, then the register port alone
    #(0.3);
    rst_n = 1'b0;
    #(16 * PERIOD_NS);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    reg_rst_n = 1'b0;
    #(8 * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
    register_access(1'b0, 12'h000, 32'd0);
    repeat (300) @(posedge clk);

    // the traffic must have run for the check to mean anything
    if (results < 40 || updates != 1) begin
      $display("FOURSTATE FAIL traffic did not run: %0d results, %0d updates", results, updates);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

endmodule
