// RGMII transmit pads
module rgmii_tx (
  input  logic       clk,
  input  logic       txc_clk,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd
);

  // forwarded clock, 90 degrees after the data
  ODDRX1F txc_ddr (.SCLK(txc_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  // control, TX_EN then TX_EN xor TX_ER
  ODDRX1F ctl_ddr (.SCLK(clk), .RST(1'b0), .D0(tx_en), .D1(tx_en ^ tx_er), .Q(eth_tx_ctl));

  // data, low nibble first
  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F txd_ddr (.SCLK(clk), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i+4]), .Q(eth_txd[i]));
  end

endmodule
