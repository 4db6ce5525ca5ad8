// One-clock test design, which has no crossing for the check to find
module crossing_none (
  input  logic       core_clk,
  input  logic       rst_button_n,
  output logic [3:0] count_out
);

  logic [23:0] count;

  always_ff @(posedge core_clk or negedge rst_button_n)
    if (!rst_button_n)
      count <= '0;
    else
      count <= count + 1'b1;

  assign count_out = count[23:20];

endmodule
