// Small case for the flop mapping of flow/synth.tcl: registers with logic in their next
// state, a copy chain, a counter, an asynchronously reset register and an output driven
// straight from a register. The rtl check pairs each of them with the netlist's flop by
// name, so a flop that stores the complement of its RTL register shows up as a failed
// point here.
module polarity (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] a,
  input  logic [3:0] b,
  input  logic       sel,
  output logic [3:0] y,
  output logic       z,
  output logic       w
);
  logic [3:0] anded, copied, mixed, count;
  logic       held;

  always_ff @(posedge clk) begin
    anded  <= a & b;
    copied <= anded;
    mixed  <= sel ? copied : (mixed ^ a);
    count  <= count + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held <= 1'b0;
    else        held <= held | (a[0] & sel);
  end

  assign y = mixed;
  assign z = ^count;
  assign w = held;
endmodule
