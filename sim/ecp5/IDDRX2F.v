// Simulation model: 4:1 DDR input gearing, Q0 is the earliest bit
`timescale 1ns / 1ps
module IDDRX2F #(parameter GSR = "ENABLED") (
  input D, input SCLK, input ECLK, input RST, input ALIGNWD,
  output reg Q3, output reg Q2, output reg Q1, output reg Q0
);
  reg [3:0] shift = 4'b0;
  reg [3:0] held = 4'b0;
  always @(posedge ECLK) shift <= {D, shift[3:1]};
  always @(negedge ECLK) shift <= {D, shift[3:1]};
  always @(negedge SCLK) held <= shift;
  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
    else     {Q3, Q2, Q1, Q0} <= held;
endmodule
