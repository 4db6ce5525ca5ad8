// Generic dual-clock SRAM with registered read data, ASIC behavioural model
module gen_sram_dc_registered #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             wr_clk,
  input  logic             wr_en,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_en,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge wr_clk)
    if (wr_en)
      mem[wr_addr] <= wr_data;

  always_ff @(posedge rd_clk) begin
    if (rd_en)
      read_word <= mem[rd_addr];
    rd_data <= read_word;
  end

endmodule
