// Profile buffer and datagram builder, everything of profile_tx but the pads
module profile_stream
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             prof_valid,
  input  logic [10:0]      prof_column,
  input  logic [3:0][15:0] prof_positions,
  input  logic [3:0][7:0]  prof_widths,
  input  logic             prof_format,
  input  logic             prof_first,
  input  logic             prof_last,
  input  frame_hdr_t       prof_hdr,
  output logic [15:0]      core_dropped,

  input  logic             eth_clk,
  input  logic             eth_rst_n,
  input  eth_cfg_t         cfg,
  input  logic             rx_link_ok,
  output logic             tx_en,
  output logic             tx_er,
  output logic [7:0]       tx_data,
  output eth_stat_t        stat
);

  logic             ready;
  frame_hdr_t       hdr;
  logic             format;
  logic             rd_en;
  logic [10:0]      rd_column;
  logic [3:0][15:0] rd_positions;
  logic [3:0][7:0]  rd_widths;
  logic             release_pulse;
  logic             buffer_in_reset;

  profile_buffer #(.COLS(COLS)) buffer (
    .core_clk, .core_rst_n, .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format,
    .prof_first, .prof_last, .prof_hdr, .core_dropped,
    .eth_clk, .eth_rst_n, .ready, .hdr, .format, .rd_en, .rd_column, .rd_positions, .rd_widths,
    .release_pulse, .eth_in_reset(buffer_in_reset)
  );

  profile_mac #(.COLS(COLS)) mac (
    .clk(eth_clk), .rst_n(eth_rst_n), .cfg, .link_ok(rx_link_ok),
    .ready, .hdr, .format, .rd_en, .rd_column, .rd_positions, .rd_widths, .release_pulse,
    .buffer_in_reset,
    .tx_en, .tx_er, .tx_data, .stat
  );

endmodule
