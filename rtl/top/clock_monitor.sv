// Watches a far clock through its divided toggle; alive drops after TIMEOUT cycles without one
module clock_monitor #(
  parameter int TIMEOUT = 267
) (
  input  logic clk,
  input  logic rst_n,
  input  logic toggle,
  output logic alive
);

  localparam int CW = $clog2(TIMEOUT + 1);

  logic          toggle_sync;
  logic          toggle_last;
  logic [CW-1:0] quiet;

  sync_bits #(.WIDTH(1)) toggle_sampler (
    .clk(clk), .rst_n(rst_n), .d(toggle), .q(toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      toggle_last <= 1'b0;
      quiet       <= '0;
      alive       <= 1'b0;
    end else begin
      toggle_last <= toggle_sync;
      if (toggle_sync != toggle_last) begin
        quiet <= '0;
        alive <= 1'b1;
      end else if (quiet == CW'(TIMEOUT)) begin
        alive <= 1'b0;
      end else begin
        quiet <= quiet + 1'b1;
      end
    end

endmodule
