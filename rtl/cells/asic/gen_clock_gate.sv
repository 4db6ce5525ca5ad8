// Latch-based clock gate, ASIC behavioural model
module gen_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk,
  output logic gated_en
);

  logic enable_latched;

  always_latch
    if (!clk)
      enable_latched = enable | test_enable;

  assign gated_clk = clk & enable_latched;
  assign gated_en  = 1'b1;

endmodule
