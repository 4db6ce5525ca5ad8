// Divide-by-two clock mapped to a phase enable on the undivided clock
module gen_clock_div2 (
  input  logic clk,
  input  logic rst_n,
  output logic div_clk,
  output logic div_en
);

  logic phase;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;

  assign div_clk = clk;
  assign div_en  = phase;

endmodule
