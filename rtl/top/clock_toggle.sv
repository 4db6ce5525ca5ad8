// Divided toggle of a local clock, watched by a monitor in another domain
module clock_toggle #(
  parameter int DIVIDE_LOG2 = 1
) (
  input  logic clk,
  output logic toggle
);

  /* verilator lint_off PROCASSINIT */
  logic [DIVIDE_LOG2-1:0] count = '0;
  /* verilator lint_on PROCASSINIT */

  // no reset: the toggle must run whenever the clock does
  always_ff @(posedge clk)
    count <= count + 1'b1;

  assign toggle = count[DIVIDE_LOG2-1];

endmodule
