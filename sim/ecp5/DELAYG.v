// Simulation model: static input delay
`timescale 1ns / 1ps
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (
  input A, output reg Z
);
  localparam real TAP_NS = 0.025;
  initial Z = 1'b0;
  always @(A) Z <= #(DEL_VALUE * TAP_NS) A;
endmodule
