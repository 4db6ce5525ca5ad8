// Profile output: buffer, datagram builder and RGMII transmit
module profile_tx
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
  input  logic             eth_txc_clk,
  input  logic             eth_rst_n,
  input  eth_cfg_t         cfg,
  input  logic             rx_link_ok,
  output logic             eth_txc,
  output logic             eth_tx_ctl,
  output logic [3:0]       eth_txd,
  output eth_stat_t        stat
);

  logic       tx_en;
  logic       tx_er;
  logic [7:0] tx_data;

  profile_stream #(.COLS(COLS)) stream (
    .core_clk, .core_rst_n, .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format,
    .prof_first, .prof_last, .prof_hdr, .core_dropped,
    .eth_clk, .eth_rst_n, .cfg, .rx_link_ok, .tx_en, .tx_er, .tx_data, .stat
  );

  rgmii_tx pads (
    .clk(eth_clk), .txc_clk(eth_txc_clk), .tx_en, .tx_er, .tx_data, .eth_txc, .eth_tx_ctl, .eth_txd
  );

endmodule
