// Reset synchronizer: asynchronous assertion, synchronous release
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  (* async_reg = "true" *) logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], 1'b1};

  assign rst_out_n = stage[STAGES-1];

endmodule
