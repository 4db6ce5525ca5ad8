// Product with CORDIC_KINV (39797) by shifts and adds, two register stages
module hf_kinv_multiply #(
  parameter int IN_BITS = 24
) (
  input  logic                       gated_clk,
  input  logic                       gated_en,
  input  logic signed [IN_BITS-1:0]  value,
  output logic signed [IN_BITS+16:0] product
);

  // 39797 = 5 * 2^13 + 5 - 73 * 2^4
  logic signed [IN_BITS+16:0] wide;
  logic signed [IN_BITS+16:0] times5;
  logic signed [IN_BITS+16:0] times73;

  assign wide = (IN_BITS + 17)'(value);

  always_ff @(posedge gated_clk)
    if (gated_en) begin
      times5  <= (wide <<< 2) + wide;
      times73 <= (wide <<< 6) + (wide <<< 3) + wide;
    end

  always_ff @(posedge gated_clk)
    if (gated_en)
      product <= (times5 <<< 13) + times5 - (times73 <<< 4);

endmodule
