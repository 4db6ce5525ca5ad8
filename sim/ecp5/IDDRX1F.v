// Simulation model: 2:1 DDR input, Q0 rising-edge bit, Q1 the falling-edge bit after it
`timescale 1ns / 1ps
module IDDRX1F #(parameter GSR = "ENABLED") (
  input D, input SCLK, input RST, output reg Q0, output reg Q1
);
  reg rise = 1'b0, fall = 1'b0;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK or posedge RST)
    if (RST) {Q1, Q0} <= 2'b0;
    else     {Q1, Q0} <= {fall, rise};
endmodule
