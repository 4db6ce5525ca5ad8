// Simulation model: edge clock sync buffer
`timescale 1ns / 1ps
module ECLKSYNCB (input ECLKI, input STOP, output ECLKO);
  reg stopped = 1'b0;
  always @(negedge ECLKI) stopped <= STOP;
  assign ECLKO = ECLKI & ~stopped;
endmodule
