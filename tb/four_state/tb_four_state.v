// Four-state power-on run of the elaborated top level (plain Verilog for Icarus)
`timescale 1ns/1ps

module tb_four_state;

  // Every domain reset must read released by RELEASE_LIMIT. SETTLE after the last release no
  // watched signal may hold an X or Z bit for CHECK_SPAN (+span=<ns> overrides it).
  parameter real BUTTON_RELEASE = 1000.0;
  parameter real RELEASE_LIMIT  = 20000.0;
  parameter real SETTLE         = 1000.0;
  parameter real CHECK_SPAN     = 40000.0;

  // board clocks
  reg clk_ref_25 = 1'b0;
  reg sensor_clk = 1'b0;
  reg usb_clk    = 1'b0;
  reg eth_rxc    = 1'b0;

  always #20.0   clk_ref_25 = ~clk_ref_25;
  always #2.0833 sensor_clk = ~sensor_clk;
  always #8.3333 usb_clk    = ~usb_clk;
  always #4.0    eth_rxc    = ~eth_rxc;

  // Idle board: the head lanes sit low, the PHY reports a gigabit full-duplex link between
  // frames, and the USB FIFO has nothing to read and room to write.
  reg        rst_button_n = 1'b0;
  wire       sensor_frame = 1'b0;
  wire [15:0] sensor_data = 16'h0000;
  wire       eth_rx_ctl   = 1'b0;
  wire [3:0] eth_rxd      = 4'b1101;
  wire       usb_rxf_n    = 1'b1;
  wire       usb_txe_n    = 1'b0;

  wire [3:0]  led;
  wire [3:0]  sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_a_ba, sdram_b_ba, sdram_c_ba, sdram_d_ba;
  wire [11:0] sdram_a_addr, sdram_b_addr, sdram_c_addr, sdram_d_addr;
  wire [3:0]  sdram_a_dqm, sdram_b_dqm, sdram_c_dqm, sdram_d_dqm;
  wire [31:0] sdram_a_dq, sdram_b_dq, sdram_c_dq, sdram_d_dq;
  wire        eth_txc, eth_tx_ctl, eth_mdc, eth_mdio, eth_phy_rst_n;
  wire [3:0]  eth_txd;
  wire [7:0]  usb_data;
  wire        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  pullup (eth_mdio);

  kinabalu_top dut (
    .clk_ref_25(clk_ref_25), .rst_button_n(rst_button_n), .led(led),
    .sensor_clk(sensor_clk), .sensor_frame(sensor_frame), .sensor_data(sensor_data),
    .sdram_a_clk(sdram_clk[0]), .sdram_a_cke(sdram_cke[0]), .sdram_a_cs_n(sdram_cs_n[0]),
    .sdram_a_ras_n(sdram_ras_n[0]), .sdram_a_cas_n(sdram_cas_n[0]), .sdram_a_we_n(sdram_we_n[0]),
    .sdram_a_ba(sdram_a_ba), .sdram_a_addr(sdram_a_addr), .sdram_a_dqm(sdram_a_dqm), .sdram_a_dq(sdram_a_dq),
    .sdram_b_clk(sdram_clk[1]), .sdram_b_cke(sdram_cke[1]), .sdram_b_cs_n(sdram_cs_n[1]),
    .sdram_b_ras_n(sdram_ras_n[1]), .sdram_b_cas_n(sdram_cas_n[1]), .sdram_b_we_n(sdram_we_n[1]),
    .sdram_b_ba(sdram_b_ba), .sdram_b_addr(sdram_b_addr), .sdram_b_dqm(sdram_b_dqm), .sdram_b_dq(sdram_b_dq),
    .sdram_c_clk(sdram_clk[2]), .sdram_c_cke(sdram_cke[2]), .sdram_c_cs_n(sdram_cs_n[2]),
    .sdram_c_ras_n(sdram_ras_n[2]), .sdram_c_cas_n(sdram_cas_n[2]), .sdram_c_we_n(sdram_we_n[2]),
    .sdram_c_ba(sdram_c_ba), .sdram_c_addr(sdram_c_addr), .sdram_c_dqm(sdram_c_dqm), .sdram_c_dq(sdram_c_dq),
    .sdram_d_clk(sdram_clk[3]), .sdram_d_cke(sdram_cke[3]), .sdram_d_cs_n(sdram_cs_n[3]),
    .sdram_d_ras_n(sdram_ras_n[3]), .sdram_d_cas_n(sdram_cas_n[3]), .sdram_d_we_n(sdram_we_n[3]),
    .sdram_d_ba(sdram_d_ba), .sdram_d_addr(sdram_d_addr), .sdram_d_dqm(sdram_d_dqm), .sdram_d_dq(sdram_d_dq),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd), .eth_rxc(eth_rxc),
    .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd), .eth_mdc(eth_mdc), .eth_mdio(eth_mdio),
    .eth_phy_rst_n(eth_phy_rst_n),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n)
  );

  // check window
  reg     checking = 1'b0;
  reg     done     = 1'b0;
  integer failures = 0;

  // Top-level outputs. The SDRAM DQ and USB data buses are not watched: nothing drives them between
  // transfers, and the bench has no SDRAM or USB FIFO on them. MDIO has the board pull-up.
  x_watch #(4, "led")                   o00 (checking, done, led);
  x_watch #(4, "sdram_*_clk")           o01 (checking, done, sdram_clk);
  x_watch #(4, "sdram_*_cke")           o02 (checking, done, sdram_cke);
  x_watch #(4, "sdram_*_cs_n")          o03 (checking, done, sdram_cs_n);
  x_watch #(4, "sdram_*_ras_n")         o04 (checking, done, sdram_ras_n);
  x_watch #(4, "sdram_*_cas_n")         o05 (checking, done, sdram_cas_n);
  x_watch #(4, "sdram_*_we_n")          o06 (checking, done, sdram_we_n);
  x_sdram_address #("sdram_a_address") o07 (checking, done, sdram_clk[0], sdram_cs_n[0], sdram_ras_n[0], sdram_cas_n[0], sdram_we_n[0], sdram_a_ba, sdram_a_addr);
  x_sdram_address #("sdram_b_address") o08 (checking, done, sdram_clk[1], sdram_cs_n[1], sdram_ras_n[1], sdram_cas_n[1], sdram_we_n[1], sdram_b_ba, sdram_b_addr);
  x_sdram_address #("sdram_c_address") o09 (checking, done, sdram_clk[2], sdram_cs_n[2], sdram_ras_n[2], sdram_cas_n[2], sdram_we_n[2], sdram_c_ba, sdram_c_addr);
  x_sdram_address #("sdram_d_address") o10 (checking, done, sdram_clk[3], sdram_cs_n[3], sdram_ras_n[3], sdram_cas_n[3], sdram_we_n[3], sdram_d_ba, sdram_d_addr);
  x_watch #(4, "sdram_a_dqm")           o11 (checking, done, sdram_a_dqm);
  x_watch #(4, "sdram_b_dqm")           o12 (checking, done, sdram_b_dqm);
  x_watch #(4, "sdram_c_dqm")           o13 (checking, done, sdram_c_dqm);
  x_watch #(4, "sdram_d_dqm")           o14 (checking, done, sdram_d_dqm);
  x_watch #(1, "eth_txc")               o15 (checking, done, eth_txc);
  x_watch #(1, "eth_tx_ctl")            o16 (checking, done, eth_tx_ctl);
  x_watch #(4, "eth_txd")               o17 (checking, done, eth_txd);
  x_watch #(1, "eth_mdc")               o18 (checking, done, eth_mdc);
  x_watch #(1, "eth_mdio")              o19 (checking, done, eth_mdio);
  x_watch #(1, "eth_phy_rst_n")         o20 (checking, done, eth_phy_rst_n);
  x_watch #(1, "usb_rd_n")              o21 (checking, done, usb_rd_n);
  x_watch #(1, "usb_wr_n")              o22 (checking, done, usb_wr_n);
  x_watch #(1, "usb_oe_n")              o23 (checking, done, usb_oe_n);
  x_watch #(1, "usb_siwu_n")            o24 (checking, done, usb_siwu_n);

  // Domain resets, power-on and PLL lock. The netlist writes an asynchronous reset as an if, which
  // reads an X reset input as released, so the synchronizer inputs are watched as well.
  x_watch #(1, "por_done")              r00 (checking, done, dut.por_done);
  x_watch #(1, "ref_rst_n")             r01 (checking, done, dut.ref_rst_n);
  x_watch #(1, "mem_rst_n")             r02 (checking, done, dut.mem_rst_n);
  x_watch #(1, "core_rst_n")            r03 (checking, done, dut.core_rst_n);
  x_watch #(1, "eth_rst_n")             r04 (checking, done, dut.eth_rst_n);
  x_watch #(1, "sensor_rst_n")          r05 (checking, done, dut.sensor_rst_n);
  x_watch #(1, "host_rst_n")            r06 (checking, done, dut.host_rst_n);
  x_watch #(1, "eth_rx_rst_n")          r07 (checking, done, dut.eth_rx_rst_n);
  x_watch #(1, "sensor_stat_rst_n")     r08 (checking, done, dut.sensor_stat_rst_n);
  x_watch #(1, "sensor_fifo.rd_rst_n")  r09 (checking, done, dut.\sensor_fifo.rd_rst_n );
  x_watch #(1, "host.core_rst_n")       r10 (checking, done, dut.\host.core_rst_n );
  x_watch #(1, "ref_reset.rst_in_n")    r11 (checking, done, dut.\ref_reset.rst_in_n );
  x_watch #(1, "mem_reset.rst_in_n")    r12 (checking, done, dut.\mem_reset.rst_in_n );
  x_watch #(1, "core_reset.rst_in_n")   r13 (checking, done, dut.\core_reset.rst_in_n );
  x_watch #(1, "eth_reset.rst_in_n")    r14 (checking, done, dut.\eth_reset.rst_in_n );
  x_watch #(1, "sensor_reset.rst_in_n") r15 (checking, done, dut.\sensor_reset.rst_in_n );
  x_watch #(1, "host_reset.rst_in_n")   r16 (checking, done, dut.\host_reset.rst_in_n );
  x_watch #(1, "eth_rx_reset.rst_in_n") r17 (checking, done, dut.\eth_rx_reset.rst_in_n );
  x_watch #(1, "sensor_stat_reset.rst_in_n") r18 (checking, done, dut.\sensor_stat_reset.rst_in_n );
  x_watch #(1, "mem_locked")            r19 (checking, done, dut.mem_locked);
  x_watch #(1, "core_locked")           r20 (checking, done, dut.core_locked);
  x_watch #(1, "eth_locked")            r21 (checking, done, dut.eth_locked);

  // clock monitors, PHY start-up and link state
  x_watch #(1, "host_toggle")           m00 (checking, done, dut.host_toggle);
  x_watch #(1, "eth_rx_toggle")         m01 (checking, done, dut.eth_rx_toggle);
  x_watch #(1, "sensor_clk_toggle")     m02 (checking, done, dut.sensor_clk_toggle);
  x_watch #(1, "host_alive")            m03 (checking, done, dut.host_alive);
  x_watch #(1, "eth_rx_alive")          m04 (checking, done, dut.eth_rx_alive);
  x_watch #(1, "host_alive_core")       m05 (checking, done, dut.host_alive_core);
  x_watch #(1, "phy_restart")           m06 (checking, done, dut.phy_restart);
  x_watch #(1, "phy_ready")             m07 (checking, done, dut.phy_ready);
  x_watch #(1, "eclk_stop")             m08 (checking, done, dut.eclk_stop);
  x_watch #(1, "phy_reset")             m09 (checking, done, dut.phy_reset);
  x_watch #(1, "sensor_hold")           m10 (checking, done, dut.sensor_hold);
  x_watch #(1, "link_ok")               m11 (checking, done, dut.link_ok);
  x_watch #(1, "link_fault")            m12 (checking, done, dut.link_fault);
  x_watch #(1, "link_up")               m13 (checking, done, dut.link_up);
  x_watch #(1, "link_loss")             m14 (checking, done, dut.link_loss);
  x_watch #(1, "link_up_core")          m15 (checking, done, dut.link_up_core);
  x_watch #(1, "rx_link_good")          m16 (checking, done, dut.rx_link_good);
  x_watch #(1, "rx_link_good_eth")      m17 (checking, done, dut.rx_link_good_eth);

  // sensor FIFO, sensor to mem
  x_watch #(1, "sensor_fifo_valid")     s00 (checking, done, dut.sensor_fifo_valid);
  x_watch #(1, "sensor_fifo_ready")     s01 (checking, done, dut.sensor_fifo_ready);
  x_watch #(1, "sensor_fifo_in_reset")  s02 (checking, done, dut.sensor_fifo_in_reset);
  x_watch #(1, "bridge_in_valid")       s03 (checking, done, dut.bridge_in_valid);
  x_watch #(1, "bridge_in_ready")       s04 (checking, done, dut.bridge_in_ready);
  x_watch #(1, "sensor_fifo.rd_in_reset") s05 (checking, done, dut.\sensor_fifo.rd_in_reset );
  x_watch #(1, "sensor_fifo.wr_req")    s06 (checking, done, dut.\sensor_fifo.wr_req );
  x_watch #(1, "sensor_fifo.wr_eff")    s07 (checking, done, dut.\sensor_fifo.wr_eff );
  x_watch #(1, "sensor_fifo.wr_clr")    s08 (checking, done, dut.\sensor_fifo.wr_clr );
  x_watch #(1, "sensor_fifo.rd_req")    s09 (checking, done, dut.\sensor_fifo.rd_req );
  x_watch #(1, "sensor_fifo.rd_eff")    s10 (checking, done, dut.\sensor_fifo.rd_eff );
  x_watch #(1, "sensor_fifo.rd_clr")    s11 (checking, done, dut.\sensor_fifo.rd_clr );
  x_watch #(7, "sensor_fifo.wr_gray")   s12 (checking, done, dut.\sensor_fifo.wr_gray );
  x_watch #(7, "sensor_fifo.rd_gray")   s13 (checking, done, dut.\sensor_fifo.rd_gray );

  // core FIFO, mem to core
  x_watch #(1, "core_fifo_valid")       c00 (checking, done, dut.core_fifo_valid);
  x_watch #(1, "core_fifo_ready")       c01 (checking, done, dut.core_fifo_ready);
  x_watch #(1, "core_fifo_wr_in_reset") c02 (checking, done, dut.core_fifo_wr_in_reset);
  x_watch #(1, "core_in_valid")         c03 (checking, done, dut.core_in_valid);
  x_watch #(1, "core_in_ready")         c04 (checking, done, dut.core_in_ready);
  x_watch #(1, "core_in_reset")         c05 (checking, done, dut.core_in_reset);
  x_watch #(1, "core_fifo.wr_req")      c06 (checking, done, dut.\core_fifo.wr_req );
  x_watch #(1, "core_fifo.wr_eff")      c07 (checking, done, dut.\core_fifo.wr_eff );
  x_watch #(1, "core_fifo.wr_clr")      c08 (checking, done, dut.\core_fifo.wr_clr );
  x_watch #(1, "core_fifo.rd_req")      c09 (checking, done, dut.\core_fifo.rd_req );
  x_watch #(1, "core_fifo.rd_eff")      c10 (checking, done, dut.\core_fifo.rd_eff );
  x_watch #(1, "core_fifo.rd_clr")      c11 (checking, done, dut.\core_fifo.rd_clr );
  x_watch #(10, "core_fifo.wr_gray")    c12 (checking, done, dut.\core_fifo.wr_gray );
  x_watch #(10, "core_fifo.rd_gray")    c13 (checking, done, dut.\core_fifo.rd_gray );

  // host request and response FIFOs, host and core
  x_watch #(1, "host.cmd_valid")        h00 (checking, done, dut.\host.cmd_valid );
  x_watch #(1, "host.cmd_ready")        h01 (checking, done, dut.\host.cmd_ready );
  x_watch #(1, "host.cmd_in_reset")     h02 (checking, done, dut.\host.cmd_in_reset );
  x_watch #(1, "req_valid")             h03 (checking, done, dut.req_valid);
  x_watch #(1, "req_ready")             h04 (checking, done, dut.req_ready);
  x_watch #(1, "rsp_valid")             h05 (checking, done, dut.rsp_valid);
  x_watch #(1, "rsp_ready")             h06 (checking, done, dut.rsp_ready);
  x_watch #(1, "host.reply_valid")      h07 (checking, done, dut.\host.reply_valid );
  x_watch #(1, "host.reply_ready")      h08 (checking, done, dut.\host.reply_ready );
  x_watch #(1, "host.reply_in_reset")   h09 (checking, done, dut.\host.reply_in_reset );
  x_watch #(1, "host.request_fifo.wr_req") h10 (checking, done, dut.\host.request_fifo.wr_req );
  x_watch #(1, "host.request_fifo.rd_req") h11 (checking, done, dut.\host.request_fifo.rd_req );
  x_watch #(3, "host.request_fifo.wr_gray") h12 (checking, done, dut.\host.request_fifo.wr_gray );
  x_watch #(3, "host.request_fifo.rd_gray") h13 (checking, done, dut.\host.request_fifo.rd_gray );
  x_watch #(1, "host.response_fifo.wr_req") h14 (checking, done, dut.\host.response_fifo.wr_req );
  x_watch #(1, "host.response_fifo.rd_req") h15 (checking, done, dut.\host.response_fifo.rd_req );
  x_watch #(3, "host.response_fifo.wr_gray") h16 (checking, done, dut.\host.response_fifo.wr_gray );
  x_watch #(3, "host.response_fifo.rd_gray") h17 (checking, done, dut.\host.response_fifo.rd_gray );

  // profile buffer, core to eth
  x_watch #(1, "profile_out.stream.buffer.core_req") p00 (checking, done, dut.\profile_out.stream.buffer.core_req );
  x_watch #(1, "profile_out.stream.buffer.core_eff") p01 (checking, done, dut.\profile_out.stream.buffer.core_eff );
  x_watch #(1, "profile_out.stream.buffer.core_clr") p02 (checking, done, dut.\profile_out.stream.buffer.core_clr );
  x_watch #(1, "profile_out.stream.buffer.core_in_reset") p03 (checking, done, dut.\profile_out.stream.buffer.core_in_reset );
  x_watch #(1, "profile_out.stream.buffer.eth_req") p04 (checking, done, dut.\profile_out.stream.buffer.eth_req );
  x_watch #(1, "profile_out.stream.buffer.eth_eff") p05 (checking, done, dut.\profile_out.stream.buffer.eth_eff );
  x_watch #(1, "profile_out.stream.buffer.eth_clr") p06 (checking, done, dut.\profile_out.stream.buffer.eth_clr );
  x_watch #(1, "profile_out.stream.buffer.eth_in_reset") p07 (checking, done, dut.\profile_out.stream.buffer.eth_in_reset );
  x_watch #(2, "profile_out.stream.buffer.written_gray") p08 (checking, done, dut.\profile_out.stream.buffer.written_gray );
  x_watch #(2, "profile_out.stream.buffer.sent_gray") p09 (checking, done, dut.\profile_out.stream.buffer.sent_gray );
  x_watch #(1, "profile_out.stream.buffer.ready") p10 (checking, done, dut.\profile_out.stream.buffer.ready );
  x_watch #(1, "prof_valid")            p11 (checking, done, dut.prof_valid);

  // configuration and status bundles, core and each domain
  x_watch #(1, "mem_link.cfg_bundle.req") b00 (checking, done, dut.\mem_link.cfg_bundle.req );
  x_watch #(1, "mem_link.cfg_bundle.ack") b01 (checking, done, dut.\mem_link.cfg_bundle.ack );
  x_watch #(1, "mem_link.cfg_update")   b02 (checking, done, dut.\mem_link.cfg_update );
  x_watch #(1, "mem_link.stat_bundle.req") b03 (checking, done, dut.\mem_link.stat_bundle.req );
  x_watch #(1, "mem_link.stat_bundle.ack") b04 (checking, done, dut.\mem_link.stat_bundle.ack );
  x_watch #(1, "mem_link.stat_update")  b05 (checking, done, dut.\mem_link.stat_update );
  x_watch #(1, "mem_cfg_current")       b06 (checking, done, dut.mem_cfg_current);
  x_watch #(1, "sensor_link.cfg_bundle.req") b07 (checking, done, dut.\sensor_link.cfg_bundle.req );
  x_watch #(1, "sensor_link.cfg_bundle.ack") b08 (checking, done, dut.\sensor_link.cfg_bundle.ack );
  x_watch #(1, "sensor_link.cfg_update") b09 (checking, done, dut.\sensor_link.cfg_update );
  x_watch #(1, "sensor_link.stat_bundle.req") b10 (checking, done, dut.\sensor_link.stat_bundle.req );
  x_watch #(1, "sensor_link.stat_bundle.ack") b11 (checking, done, dut.\sensor_link.stat_bundle.ack );
  x_watch #(1, "sensor_link.stat_update") b12 (checking, done, dut.\sensor_link.stat_update );
  x_watch #(1, "sensor_cfg_current")    b13 (checking, done, dut.sensor_cfg_current);
  x_watch #(1, "eth_link.cfg_bundle.req") b14 (checking, done, dut.\eth_link.cfg_bundle.req );
  x_watch #(1, "eth_link.cfg_bundle.ack") b15 (checking, done, dut.\eth_link.cfg_bundle.ack );
  x_watch #(1, "eth_link.cfg_update")   b16 (checking, done, dut.\eth_link.cfg_update );
  x_watch #(1, "eth_link.stat_bundle.req") b17 (checking, done, dut.\eth_link.stat_bundle.req );
  x_watch #(1, "eth_link.stat_bundle.ack") b18 (checking, done, dut.\eth_link.stat_bundle.ack );
  x_watch #(1, "eth_link.stat_update")  b19 (checking, done, dut.\eth_link.stat_update );
  x_watch #(1, "eth_cfg_current")       b20 (checking, done, dut.eth_cfg_current);
  x_watch #(1, "host.counter_bundle.req") b21 (checking, done, dut.\host.counter_bundle.req );
  x_watch #(1, "host.counter_bundle.ack") b22 (checking, done, dut.\host.counter_bundle.ack );
  x_watch #(1, "host.counters_update")  b23 (checking, done, dut.\host.counters_update );

  // clocks, each must run through the window
  x_clock #("clk_ref_25")  k00 (checking, done, clk_ref_25);
  x_clock #("sensor_eclk") k01 (checking, done, dut.\sensor.phy.eclk );
  x_clock #("sensor_sclk") k02 (checking, done, dut.sensor_sclk);
  x_clock #("mem_clk")     k03 (checking, done, dut.mem_clk);
  x_clock #("mem_sdclk")   k04 (checking, done, dut.mem_sdclk);
  x_clock #("core_clk")    k05 (checking, done, dut.core_clk);
  x_clock #("eth_clk")     k06 (checking, done, dut.eth_clk);
  x_clock #("eth_txc_clk") k07 (checking, done, dut.eth_txc_clk);
  x_clock #("eth_rx_clk")  k08 (checking, done, dut.eth_rx_clk);
  x_clock #("host_clk")    k09 (checking, done, dut.host_clk);

  // Power-on. The button is held at power-on and released at BUTTON_RELEASE, which gives the
  // power-on counter its start without a configuration value (+no_press leaves it released).
  // With +configured the flops that the RTL gives an initial value start from it, as the FPGA
  // configuration loads them. Without it they start at X like every other flop.
  real    span;
  real    check_start;
  reg     configured;
  reg     press;
  wire    released = dut.ref_rst_n === 1'b1 && dut.mem_rst_n === 1'b1 && dut.core_rst_n === 1'b1
                     && dut.eth_rst_n === 1'b1 && dut.sensor_rst_n === 1'b1 && dut.host_rst_n === 1'b1
                     && dut.eth_rx_rst_n === 1'b1 && dut.sensor_stat_rst_n === 1'b1;

  initial begin
    configured = $test$plusargs("configured");
    press      = !$test$plusargs("no_press");
    if (!$value$plusargs("span=%f", span)) span = CHECK_SPAN;
    if (configured) configure;
    $display("power-on: %0s, %0s", configured ? "initial values of the RTL loaded" : "no initial values",
             press ? "button held at power-on" : "no button press");
    if (press) #(BUTTON_RELEASE);
    rst_button_n = 1'b1;
  end

  initial begin
    fork : wait_release
      wait (released) disable wait_release;
      #(RELEASE_LIMIT) disable wait_release;
    join
    #(SETTLE);
    check_start = $realtime;
    $display("%0.1f ns: reset release times", check_start);
    report_release("ref_rst_n", dut.ref_rst_n, r01.last_change);
    report_release("mem_rst_n", dut.mem_rst_n, r02.last_change);
    report_release("core_rst_n", dut.core_rst_n, r03.last_change);
    report_release("eth_rst_n", dut.eth_rst_n, r04.last_change);
    report_release("sensor_rst_n", dut.sensor_rst_n, r05.last_change);
    report_release("host_rst_n", dut.host_rst_n, r06.last_change);
    report_release("eth_rx_rst_n", dut.eth_rx_rst_n, r07.last_change);
    report_release("sensor_stat_rst_n", dut.sensor_stat_rst_n, r08.last_change);
    checking = 1'b1;

    #(span);
    checking = 1'b0;
    done     = 1'b1;
    #1;
    if (failures == 0)
      $display("PASS four_state: no X or Z on any watched signal from %0.0f to %0.0f ns",
               check_start, check_start + span);
    else
      $display("FAIL four_state: %0d watched signals, resets or clocks failed from %0.0f to %0.0f ns",
               failures, check_start, check_start + span);
    $finish;
  end

  // The run script compares this list with the initial values the elaboration removed.
  task configure;
    begin
      dut.por_count = 0;
      dut.phy_release = 0;
      dut.\host_toggler.count = 0;
      dut.\eth_receive.divider = 0;
      dut.\sensor.link.toggle_count = 0;
      dut.\host.divider = 0;
    end
  endtask

  // A reset that is not released at the start of the window fails on its own, X or not.
  task report_release;
    input [8*24-1:0] label;
    input            value;
    input real       changed;
    begin
      if (value === 1'b1)
        $display("  %0s released at %0.1f ns", label, changed);
      else begin
        $display("  failed: %0s, not released, reads %b", label, value);
        failures = failures + 1;
      end
    end
  endtask

endmodule

// Reports X or Z on a watched signal while checking is high
module x_watch #(
  parameter WIDTH = 1,
  parameter LABEL = ""
) (
  input             checking,
  input             done,
  input [WIDTH-1:0] value
);
  integer events = 0;
  real    last_change = 0.0;

  always @(value) last_change = $realtime;

  always @(value or checking)
    if (checking && (^value) === 1'bx) begin
      if (events == 0) begin
        $display("%0.1f ns: X or Z on %0s, %b", $realtime, LABEL, value);
        tb_four_state.failures = tb_four_state.failures + 1;
      end
      events = events + 1;
    end

  always @(posedge done)
    if (events != 0)
      $display("  failed: %0s, %0d changes to a value with X or Z", LABEL, events);
endmodule

// Fails a clock that stops or is unknown in the window
module x_clock #(
  parameter LABEL = ""
) (
  input checking,
  input done,
  input clock
);
  integer edges   = 0;
  integer unknown = 0;

  always @(posedge clock)
    if (checking) edges = edges + 1;

  always @(clock)
    if (checking && clock !== 1'b0 && clock !== 1'b1) begin
      if (unknown == 0) $display("%0.1f ns: clock %0s is %b", $realtime, LABEL, clock);
      unknown = unknown + 1;
    end

  always @(posedge done)
    if (edges < 100 || unknown != 0) begin
      $display("  failed: %0s, clock with %0d rising edges and %0d changes to X or Z", LABEL, edges, unknown);
      tb_four_state.failures = tb_four_state.failures + 1;
    end
endmodule

// SDRAM bank and address pins, sampled at the SDRAM clock pin as the device does. They must be known
// whenever the command takes them: ACTIVE, READ, WRITE and LOAD MODE take both, PRECHARGE takes A10
// and, for a single bank, the bank. An X under NOP, REFRESH, BURST STOP, a deselect or a PRECHARGE
// of all banks is counted and reported, not failed, because the device ignores those pins then.
module x_sdram_address #(
  parameter LABEL = ""
) (
  input        checking,
  input        done,
  input        clock,
  input        cs_n,
  input        ras_n,
  input        cas_n,
  input        we_n,
  input [1:0]  ba,
  input [11:0] addr
);
  integer events   = 0;
  integer idle     = 0;
  integer commands = 0;
  integer modes    = 0;
  reg     idle_command;
  reg     precharge;
  reg     unknown;

  always @(posedge clock) begin
    idle_command = cs_n === 1'b1 || {ras_n, cas_n, we_n} === 3'b111 || {ras_n, cas_n, we_n} === 3'b001
                   || {ras_n, cas_n, we_n} === 3'b110;
    precharge    = cs_n === 1'b0 && {ras_n, cas_n, we_n} === 3'b010;
    if (checking && cs_n === 1'b0 && {ras_n, cas_n, we_n} !== 3'b111) commands = commands + 1;
    if (checking && cs_n === 1'b0 && {ras_n, cas_n, we_n} === 3'b000) modes = modes + 1;
    if (idle_command)
      unknown = 1'b0;
    else if (precharge)
      unknown = addr[10] !== 1'b1 && (addr[10] !== 1'b0 || (^ba) === 1'bx);
    else
      unknown = (^{ba, addr}) === 1'bx;
    if (checking && unknown) begin
      if (events == 0) begin
        $display("%0.1f ns: X or Z on %0s under command %b: bank %b, address %b", $realtime,
                 LABEL, {cs_n, ras_n, cas_n, we_n}, ba, addr);
        tb_four_state.failures = tb_four_state.failures + 1;
      end
      events = events + 1;
    end else if (checking && (^{ba, addr}) === 1'bx)
      idle = idle + 1;
  end

  always @(posedge done) begin
    $display("  %0s: %0d commands in the window, %0d of them LOAD MODE", LABEL, commands, modes);
    if (events != 0)
      $display("  failed: %0s, %0d commands with X or Z on a pin they take", LABEL, events);
    if (idle != 0)
      $display("  waived: %0s, X or Z on %0d clocks whose command ignores the pins", LABEL, idle);
  end
endmodule
