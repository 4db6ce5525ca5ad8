// Divide-by-two clock, ASIC behavioural model
module gen_clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic div_clk,
  output logic div_en
);

  logic phase;
  logic phase_latched;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;

  // gate instead of a toggle flop, so the divided edge is in step with clk
  always_latch
    if (!clk)
      phase_latched = phase;

  assign div_clk = clk & phase_latched;
  assign div_en  = 1'b1;

endmodule
