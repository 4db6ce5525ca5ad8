// Two-entry register slice, registered on both sides of the handshake
module bridge_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign in_ready = !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (clear) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      if (spare_valid) begin
        out_data    <= spare_data;
        spare_valid <= 1'b0;
      end else begin
        out_valid <= in_valid;
        if (in_valid)
          out_data <= in_data;
      end
    end else if (in_valid && !spare_valid) begin
      spare_data  <= in_data;
      spare_valid <= 1'b1;
    end
  end

endmodule
