// The width unit's two ROMs, for the INITVAL check of the netlist's DP16KD model
module rom_pair (
  input  logic        clk,
  input  logic        en,
  input  logic [9:0]  log_a_addr,
  input  logic [9:0]  log_b_addr,
  output logic [11:0] log_a_data,
  output logic [11:0] log_b_data,
  input  logic [9:0]  fit_a_addr,
  input  logic [9:0]  fit_b_addr,
  output logic [26:0] fit_a_data,
  output logic [26:0] fit_b_data
);

  gen_rom_2r #(.WIDTH(12), .DEPTH(1024), .FILE("rtl/core/width_log.mem")) log_rom (
    .clk(clk), .a_en(en), .a_addr(log_a_addr), .a_data(log_a_data),
    .b_en(en), .b_addr(log_b_addr), .b_data(log_b_data));

  gen_rom_2r #(.WIDTH(27), .DEPTH(972), .FILE("rtl/core/width_fit.mem")) fit_rom (
    .clk(clk), .a_en(en), .a_addr(fit_a_addr), .a_data(fit_a_data),
    .b_en(en), .b_addr(fit_b_addr), .b_data(fit_b_data));

endmodule
