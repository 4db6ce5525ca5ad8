// RGMII receive side, reduced to the PHY in-band link status
//
// RX_CTL and RXD are captured with IDDRX1F on the PHY receive clock. Between frames (RX_DV and
// RX_ER both low) the PHY puts its link state on RXD, and link_good is raised after eight such
// cycles in a row report a gigabit full-duplex link. Any cycle reporting otherwise drops it at once.
module eth_rx_status (
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  input  logic       rst_n,
  output logic       rx_clk,
  output logic       clk_toggle,
  output logic       link_good
);

  assign rx_clk = eth_rxc;

  // pad capture
  logic       ctl_rise, ctl_fall;
  logic [3:0] rxd_rise;
  /* verilator lint_off UNUSEDSIGNAL */  // the falling nibble repeats the status
  logic [3:0] rxd_fall;
  /* verilator lint_on UNUSEDSIGNAL */

  // The PHY centres RXC in the data eye (receive delay on). The SCLK_CENTERED delay moves the
  // data by the primary clock's insertion delay so that the eye stays centred at the IDDRX1F.
  // DEL_VALUE must stay a DELAY string, since nextpnr replaces the mode's taps by any integer.
  logic       ctl_delayed;
  logic [3:0] rxd_delayed;

  DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE("DELAY0")) ctl_delay (.A(eth_rx_ctl), .Z(ctl_delayed));
  IDDRX1F ctl_ddr (.D(ctl_delayed), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  for (genvar i = 0; i < 4; i++) begin : g_rxd
    DELAYG #(.DEL_MODE("SCLK_CENTERED"), .DEL_VALUE("DELAY0")) rxd_delay (.A(eth_rxd[i]), .Z(rxd_delayed[i]));
    IDDRX1F rxd_ddr (.D(rxd_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  // in-band status
  logic       between_frames;
  logic       status_good;
  logic [2:0] good_count;

  assign between_frames = !ctl_rise && !ctl_fall;
  assign status_good    = rxd_rise[0] && rxd_rise[2:1] == 2'b10 && rxd_rise[3];

  always_ff @(posedge rx_clk or negedge rst_n)
    if (!rst_n) begin
      good_count <= '0;
      link_good  <= 1'b0;
    end else if (between_frames) begin
      if (!status_good) begin
        good_count <= '0;
        link_good  <= 1'b0;
      end else if (good_count == 3'd7) begin
        link_good  <= 1'b1;
      end else begin
        good_count <= good_count + 3'd1;
      end
    end

  // Clock-alive divider for the clk_ref_25 monitor. It has no reset because the monitor holds
  // this domain in reset while the clock is away, and the toggle must restart with the clock.
  /* verilator lint_off PROCASSINIT */  // power-up value, no reset by design
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk)
    divider <= divider + 4'd1;

  assign clk_toggle = divider[3];

endmodule
