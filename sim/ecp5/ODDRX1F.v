// Simulation model: 2:1 DDR output, D0 in the high phase, D1 in the low phase
`timescale 1ns / 1ps
module ODDRX1F #(parameter GSR = "ENABLED") (
  input SCLK, input RST, input D0, input D1, output reg Q
);
  reg low_bit = 1'b0;
  initial Q = 1'b0;
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      low_bit <= 1'b0;
    end else begin
      Q <= D0;
      low_bit <= D1;
    end
  always @(negedge SCLK)
    if (!RST) Q <= low_bit;
endmodule
