`timescale 1ns/1ps

// The kit's behavioural model ORs the write data into the word. This one stores it,
// and its read data is unknown after a write and after a cycle without chip enable.
module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [255:0] wd_in,
  input clk,
  input ce_in
);

  reg [255:0] mem [0:255];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {256{1'bx}};
        rd_out <= {256{1'bx}};
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
          rd_out <= {256{1'bx}};
        end
        else
          rd_out <= mem[addr_in];
      end
    end
    else if (ce_in === 1'b0)
      rd_out <= {256{1'bx}};
    else begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end
  end

endmodule
