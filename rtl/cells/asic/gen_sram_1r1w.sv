// Generic 1R1W SRAM, ASIC behavioural model
module gen_sram_1r1w #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_en,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (wr_en)
      mem[wr_addr] <= wr_data;
    if (rd_en) begin
      // same-address read and write is outside the cell contract
      if (wr_en && wr_addr == rd_addr) begin
        rd_data <= 'x;
`ifndef SYNTHESIS
        $error("gen_sram_1r1w %m: read and write of address %0d in one cycle", rd_addr);
`endif
      end else begin
        rd_data <= mem[rd_addr];
      end
    end
  end

endmodule
