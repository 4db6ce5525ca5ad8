// Simulation models: I/O registers and the bidirectional buffer
`timescale 1ns / 1ps

module OFS1P3DX #(parameter GSR = "ENABLED") (
  input CD, input D, input SP, input SCLK, output reg Q
);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED") (
  input PD, input D, input SP, input SCLK, output reg Q
);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (
  input CD, input D, input SP, input SCLK, output reg Q
);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module BB (
  input I, input T, output O, inout B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
