// Clock gate mapped to a clock enable on the ungated clock
module gen_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk,
  output logic gated_en
);

  assign gated_clk = clk;
  assign gated_en  = enable | test_enable;

endmodule
