// Simulation model: dynamic input delay, 128 taps of about 25 ps
`timescale 1ns / 1ps
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (
  input A, input LOADN, input MOVE, input DIRECTION, output reg Z, output CFLAG
);
  localparam real TAP_NS = 0.025;
  integer taps = DEL_VALUE;
  reg move_last = 1'b0;
  initial Z = 1'b0;
  always @(LOADN or MOVE) begin
    if (!LOADN) taps = DEL_VALUE;
    else if (MOVE && !move_last) begin
      if (!DIRECTION && taps < 127) taps = taps + 1;
      else if (DIRECTION && taps > 0) taps = taps - 1;
    end
    move_last = MOVE;
  end
  assign CFLAG = (!DIRECTION && taps == 127) || (DIRECTION && taps == 0);
  always @(A) Z <= #(taps * TAP_NS) A;
endmodule
