// Deliberately faulty top for the four-state check: the lookup readies come from
// a flop that no reset reaches, so they stay unknown. Everything else answers.
module hlu (
  input clk,
  input rst_n,
  input reg_clk,
  input reg_rst_n,
  input scan_en,
  input scan_mode,
  input [7:0] scan_in,
  output [7:0] scan_out,
  input lk0_valid,
  output lk0_ready,
  input [45:0] lk0_key,
  input lk1_valid,
  output lk1_ready,
  input [45:0] lk1_key,
  output res0_valid,
  output res0_hit,
  output [15:0] res0_result,
  output res1_valid,
  output res1_hit,
  output [15:0] res1_result,
  input upd_valid,
  output upd_ready,
  input [1:0] upd_op,
  input [45:0] upd_key,
  input [15:0] upd_result,
  output upd_done,
  output [2:0] upd_status,
  input reg_req,
  input reg_write,
  input [11:0] reg_addr,
  input [31:0] reg_wdata,
  output reg_ack,
  output [31:0] reg_rdata
);

  reg ready_held;
  reg ack;

  always @(posedge clk)
    ready_held <= ready_held;

  always @(posedge reg_clk or negedge reg_rst_n)
    if (!reg_rst_n)
      ack <= 1'b0;
    else
      ack <= reg_req;

  assign lk0_ready = ready_held;
  assign lk1_ready = ready_held;
  assign upd_ready = 1'b0;
  assign res0_valid = 1'b0;
  assign res0_hit = 1'b0;
  assign res0_result = 16'd0;
  assign res1_valid = 1'b0;
  assign res1_hit = 1'b0;
  assign res1_result = 16'd0;
  assign upd_done = 1'b0;
  assign upd_status = 3'd0;
  assign reg_ack = ack;
  assign reg_rdata = 32'd0;
  assign scan_out = 8'd0;

endmodule
