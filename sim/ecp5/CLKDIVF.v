// Simulation model: edge clock divider, DIV "2.0" only
`timescale 1ns / 1ps
module CLKDIVF #(parameter GSR = "DISABLED", parameter DIV = "2.0") (
  input CLKI, input RST, input ALIGNWD, output reg CDIVX
);
  initial CDIVX = 1'b0;
  always @(posedge CLKI or posedge RST)
    if (RST) CDIVX <= 1'b0;
    else     CDIVX <= ~CDIVX;
endmodule
