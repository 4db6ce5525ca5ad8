// Simulation model: dynamic input delay with transport delay, 128 taps of about 25 ps
`timescale 1ns / 1ps
module DELAYF #(parameter DEL_MODE = "USER_DEFINED", parameter integer DEL_VALUE = 0) (
  input A, input LOADN, input MOVE, input DIRECTION, output reg Z, output CFLAG
);
  localparam real TAP_NS = 0.025;
  integer taps = DEL_VALUE;
  reg move_last = 1'b0;
  always @(LOADN or MOVE) begin
    if (!LOADN) taps = DEL_VALUE;
    else if (MOVE && !move_last) begin
      if (!DIRECTION && taps < 127) taps = taps + 1;
      else if (DIRECTION && taps > 0) taps = taps - 1;
    end
    move_last = MOVE;
  end
  assign CFLAG = (!DIRECTION && taps == 127) || (DIRECTION && taps == 0);

  // Events are queued because Verilator suspends an always block on an intra-assignment delay,
  // which would drop every pulse shorter than the delay.
  realtime due [$];
  reg      value [$];
  event    kick;
  initial Z = 1'b0;
  always @(A) begin
    due.push_back($realtime + taps * TAP_NS);
    value.push_back(A);
    -> kick;
  end
  initial
    forever begin
      if (due.size() == 0)
        @(kick);
      else begin
        if (due[0] > $realtime)
          #(due[0] - $realtime);
        Z = value.pop_front();
        void'(due.pop_front());
      end
    end
endmodule
