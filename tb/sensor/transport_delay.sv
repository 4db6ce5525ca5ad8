// Transport delay for testbench wires, keeps pulses shorter than the delay
`timescale 1ns / 1ps
module transport_delay (
  input  real  delay,
  input  logic a,
  output logic z
);

  // Events are queued because an intra-assignment delay in an always block suspends the process
  // under Verilator, which would drop every pulse shorter than the delay.
  realtime due [$];
  logic    value [$];
  event    kick;

  initial z = 1'b0;

  always @(a) begin
    due.push_back($realtime + delay);
    value.push_back(a);
    -> kick;
  end

  initial
    forever begin
      if (due.size() == 0)
        @(kick);
      else begin
        if (due[0] > $realtime)
          #(due[0] - $realtime);
        z = value.pop_front();
        void'(due.pop_front());
      end
    end

endmodule
