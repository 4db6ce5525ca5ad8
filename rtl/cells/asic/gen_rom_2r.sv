// Generic two-port ROM, ASIC behavioural model
module gen_rom_2r #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 1024,
  parameter     FILE  = "",
  localparam int AW = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             clk,
  input  logic             a_en,
  input  logic [AW-1:0]    a_addr,
  output logic [WIDTH-1:0] a_data,
  input  logic             b_en,
  input  logic [AW-1:0]    b_addr,
  output logic [WIDTH-1:0] b_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  initial $readmemh(FILE, mem);

  always_ff @(posedge clk) begin
    if (a_en)
      a_data <= int'(a_addr) < DEPTH ? mem[a_addr] : 'x;
    if (b_en)
      b_data <= int'(b_addr) < DEPTH ? mem[b_addr] : 'x;
  end

endmodule
