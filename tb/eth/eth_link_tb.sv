// eth_rx_status and profile_tx against the RGMII PHY model: in-band status, speed change, lost RXC
`timescale 1ns / 1ps
module eth_link_tb;
  import kinabalu_pkg::*;

  localparam int COLS = 256;

  logic core_clk = 0, eth_clk = 0, eth_txc_clk = 0;
  always #9.09 core_clk = ~core_clk;
  always #4 eth_clk = ~eth_clk;
  initial begin
    #2;
    forever #4 eth_txc_clk = ~eth_txc_clk;
  end

  logic core_rst_n = 0, eth_rst_n = 0, eth_rx_rst_n = 0;
  logic prof_valid = 0, prof_first = 0, prof_last = 0;
  logic [10:0] prof_column = 0;
  logic [3:0][15:0] prof_positions = '0;
  logic [3:0][7:0] prof_widths = '0;
  logic prof_format = 1;
  frame_hdr_t prof_hdr = '0;
  logic [15:0] core_dropped;
  eth_stat_t stat;
  logic eth_txc, eth_tx_ctl;
  logic [3:0] eth_txd;
  logic eth_rxc, eth_rx_ctl;
  logic [3:0] eth_rxd;
  logic rx_clk, rx_toggle, link_good, link_good_eth;

  rgmii_rx_model #(.COLS(COLS)) phy (.*);

  eth_rx_status rx_status (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .rst_n(eth_rx_rst_n), .rx_clk, .clk_toggle(rx_toggle), .link_good
  );

  sync_bits #(.WIDTH(1)) link_sync (.clk(eth_clk), .rst_n(eth_rst_n), .d(link_good), .q(link_good_eth));

  profile_tx #(.COLS(COLS)) dut (
    .core_clk, .core_rst_n, .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format,
    .prof_first, .prof_last, .prof_hdr, .core_dropped, .eth_clk, .eth_txc_clk, .eth_rst_n, .cfg(ETH_CFG_RESET),
    .rx_link_ok(link_good_eth), .eth_txc, .eth_tx_ctl, .eth_txd, .stat
  );

  function automatic logic [15:0] position(int seq, int column, int rank);
    return 16'(seq * 1000 + column * 4 + rank) ^ 16'h8001;
  endfunction

  function automatic logic [7:0] width(int seq, int column, int rank);
    return 8'(seq * 37 + column * 4 + rank);
  endfunction

  // odd profiles are sent in version 1
  function automatic bit format_of(int seq);
    return seq % 2 == 0;
  endfunction

  // The inputs change on the falling edge. Verilator makes these assignments blocking, so on the
  // rising edge they would race the flops that sample them.
  task automatic feed_profile(int seq);
    for (int c = 0; c < COLS; c++) begin
      @(negedge core_clk);
      prof_valid  <= 1;
      prof_column <= 11'(c);
      prof_first  <= (c == 0);
      prof_last   <= (c == COLS - 1);
      prof_hdr    <= '{seq: 32'(seq), gaps: 16'd2, mode: 2'd1, slot: 9'd0, flags: 5'd1};
      prof_format <= format_of(seq);
      for (int k = 0; k < 4; k++) begin
        prof_positions[k] <= position(seq, c, k);
        prof_widths[k]    <= width(seq, c, k);
      end
      @(negedge core_clk);
      prof_valid <= 0;
      repeat (6) @(negedge core_clk);
    end
  endtask

  int errors = 0;

  task automatic expect_equal(string what, int got, int want);
    if (got != want) begin
      $display("%s: got %0d expected %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic check_profiles(int count);
    int unsigned seq;
    logic [7:0] mode, flags;
    logic [15:0] gaps;
    realtime when;
    logic [15:0] positions[];
    logic [7:0] version;
    int datagram_count;
    logic [7:0] widths[];
    repeat (count) begin
      if (phy.prof_seq.size() == 0) begin
        $display("profile missing");
        errors++;
        return;
      end
      phy.pop_profile(seq, mode, gaps, flags, when, positions, version, datagram_count, widths);
      if (mode != 1 || gaps != 2 || flags != 1) begin $display("header of %0d", seq); errors++; end
      if (version != (format_of(int'(seq)) ? 8'd2 : 8'd1) || datagram_count != (format_of(int'(seq)) ? 3 : 2)) begin
        $display("profile %0d: version %0d in %0d datagrams", seq, version, datagram_count);
        errors++;
      end
      if (widths.size() != (format_of(int'(seq)) ? COLS * 4 : 0)) begin
        $display("profile %0d: %0d widths", seq, widths.size());
        errors++;
      end
      foreach (widths[i])
        if (widths[i] != width(int'(seq), i / 4, i % 4)) begin
          $display("profile %0d column %0d rank %0d width", seq, i / 4, i % 4);
          errors++;
          break;
        end
      for (int c = 0; c < COLS; c++)
        for (int k = 0; k < 4; k++)
          if (positions[c * 4 + k] != position(int'(seq), c, k)) begin
            $display("profile %0d column %0d rank %0d", seq, c, k);
            errors++;
            return;
          end
    end
  endtask

  int sent_before, dropped_before;

  initial begin
    repeat (5) @(posedge core_clk);
    {core_rst_n, eth_rst_n, eth_rx_rst_n} = '1;

    // gigabit full duplex: link_good after eight status cycles
    repeat (7) @(posedge rx_clk);
    if (link_good) begin $display("link_good too early"); errors++; end
    repeat (4) @(posedge rx_clk);
    if (!link_good) begin $display("no link_good"); errors++; end

    feed_profile(1);
    feed_profile(2);
    wait (phy.profiles == 2);
    check_profiles(2);

    // 100 Mb/s: link_good drops, profiles are dropped and counted
    phy.set_status(1, 2'b01, 1);
    repeat (5) @(posedge rx_clk);
    if (link_good) begin $display("link_good at 100 Mb/s"); errors++; end
    dropped_before = int'(stat.profiles_dropped);
    feed_profile(3);
    repeat (100) @(posedge eth_clk);
    expect_equal("dropped at 100 Mb/s", int'(stat.profiles_dropped) - dropped_before, 1);

    // half duplex and link down also count as not good
    phy.set_status(1, 2'b10, 0);
    repeat (20) @(posedge rx_clk);
    if (link_good) begin $display("link_good at half duplex"); errors++; end
    phy.set_status(0, 2'b10, 1);
    repeat (20) @(posedge rx_clk);
    if (link_good) begin $display("link_good with link down"); errors++; end

    // RXC stops: the monitor holds the receive domain in reset, which clears link_good
    phy.set_status(1, 2'b10, 1);
    repeat (14) @(posedge rx_clk);
    if (!link_good) begin $display("link_good did not return"); errors++; end
    phy.stop_rx_clock();
    #100;
    eth_rx_rst_n = 0;
    #10;
    if (link_good) begin $display("link_good held in reset"); errors++; end
    dropped_before = int'(stat.profiles_dropped);
    feed_profile(4);
    repeat (100) @(posedge eth_clk);
    expect_equal("dropped without RXC", int'(stat.profiles_dropped) - dropped_before, 1);

    // RXC returns and the reset is released: profiles flow again
    phy.start_rx_clock();
    repeat (4) @(posedge rx_clk);
    eth_rx_rst_n = 1;
    repeat (12) @(posedge rx_clk);
    sent_before = int'(stat.profiles_sent);
    feed_profile(5);
    wait (phy.profiles == 3);
    check_profiles(1);
    expect_equal("sent after RXC returns", int'(stat.profiles_sent) - sent_before, 1);

    if (rx_toggle === 1'bx) begin $display("clk_toggle unknown"); errors++; end
    expect_equal("model errors", phy.errors, 0);
    if (errors == 0) $display("PASS eth_link_tb");
    else $display("FAIL eth_link_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL eth_link_tb: timeout");
    $finish;
  end

endmodule
