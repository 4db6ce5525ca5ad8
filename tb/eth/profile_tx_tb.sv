// profile_tx: datagram bytes of both formats, FCS, checksum, drops, link loss and each reset alone
`timescale 1ns / 1ps
module profile_tx_tb;
  import kinabalu_pkg::*;

  localparam int COLS      = 2048;
  localparam int DATAGRAMS = COLS / 128;
  localparam int WIDTH_DATAGRAMS = COLS / 256;
  localparam int FRAME_BYTES = 14 + 20 + 8 + 16 + 1024 + 4;

  // clocks
  logic core_clk = 0, eth_clk = 0, eth_txc_clk = 0;
  always #9.09 core_clk = ~core_clk;
  always #4 eth_clk = ~eth_clk;
  initial begin
    #2;
    forever #4 eth_txc_clk = ~eth_txc_clk;
  end

  logic core_rst_n = 0, eth_rst_n = 0;
  logic prof_valid = 0, prof_first = 0, prof_last = 0;
  logic [10:0] prof_column = 0;
  logic [3:0][15:0] prof_positions = '0;
  logic [3:0][7:0] prof_widths = '0;
  logic prof_format = 1;
  frame_hdr_t prof_hdr = '0;
  logic [15:0] core_dropped;
  eth_cfg_t cfg = ETH_CFG_RESET;
  logic rx_link_ok = 0;
  logic eth_txc, eth_tx_ctl;
  logic [3:0] eth_txd;
  eth_stat_t stat;

  profile_tx #(.COLS(COLS)) dut (.*);

  // stimulus patterns, pure functions of the profile sequence number
  function automatic logic [15:0] position(int seq, int column, int rank);
    logic [31:0] h;
    h = seq * 32'h9E3779B1 + column * 32'h85EBCA6B + rank * 32'hC2B2AE35;
    return h[31:16] ^ h[15:0];
  endfunction

  function automatic logic [7:0] width(int seq, int column, int rank);
    logic [31:0] h;
    h = seq * 32'h27D4EB2F + column * 32'h165667B1 + rank * 32'h61C88647;
    return h[31:24] ^ h[7:0];
  endfunction

  // format of each profile fed, 1 for version 2
  bit format_of[int];

  function automatic int datagrams_of(int seq);
    return format_of[seq] ? DATAGRAMS + WIDTH_DATAGRAMS : DATAGRAMS;
  endfunction

  function automatic frame_hdr_t header_of(int seq);
    frame_hdr_t h;
    h.seq   = 32'(seq) + 32'hA0000000;
    h.gaps  = 16'(seq * 3);
    h.mode  = 2'(seq);
    h.slot  = 9'(seq);
    h.flags = 5'(seq * 7);
    return h;
  endfunction

  // The inputs change on the falling edge. Verilator makes these assignments blocking, so on the
  // rising edge they would race the flops that sample them. With flip set, prof_format turns
  // over after the first column, which the buffer must not see.
  task automatic feed_profile(int seq, int spacing, bit format = 1, bit flip = 0);
    format_of[seq] = format;
    for (int c = 0; c < COLS; c++) begin
      @(negedge core_clk);
      prof_valid  <= 1;
      prof_column <= 11'(c);
      prof_first  <= (c == 0);
      prof_last   <= (c == COLS - 1);
      prof_hdr    <= header_of(seq);
      prof_format <= (c > 0 && flip) ? !format : format;
      for (int k = 0; k < 4; k++) begin
        prof_positions[k] <= position(seq, c, k);
        prof_widths[k]    <= width(seq, c, k);
      end
      if (spacing > 1) begin
        @(negedge core_clk);
        prof_valid <= 0;
        repeat (spacing - 2) @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    prof_valid <= 0;
  endtask

  // reference CRC, bit serial
  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [7:0] b);
    for (int i = 0; i < 8; i++) begin
      logic fb;
      fb  = crc[0] ^ b[i];
      crc = crc >> 1;
      if (fb) crc = crc ^ 32'hEDB88320;
    end
    return crc;
  endfunction

  // expected frame, built field by field
  function automatic void expected_frame(output logic [7:0] f[], input int seq, input int index,
                                         input logic [15:0] id, input eth_cfg_t c);
    logic [7:0] b[$];
    frame_hdr_t h;
    logic [31:0] sum;
    logic [15:0] words[10];
    logic [31:0] crc;
    int first, count;
    bit widths;
    h      = header_of(seq);
    widths = index >= DATAGRAMS;
    first  = widths ? (index - DATAGRAMS) * 256 : index * 128;
    count  = widths ? 256 : 128;
    for (int i = 5; i >= 0; i--) b.push_back(c.mac_dst[8*i +: 8]);
    for (int i = 5; i >= 0; i--) b.push_back(c.mac_src[8*i +: 8]);
    b.push_back(8'h08); b.push_back(8'h00);
    words = '{16'h4500, 16'd1068, id, 16'h4000, 16'h4011, 16'h0000,
              c.ip_src[31:16], c.ip_src[15:0], c.ip_dst[31:16], c.ip_dst[15:0]};
    sum = 0;
    foreach (words[i]) sum += words[i];
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    words[5] = ~sum[15:0];
    foreach (words[i]) begin b.push_back(words[i][15:8]); b.push_back(words[i][7:0]); end
    b.push_back(c.port_src[15:8]); b.push_back(c.port_src[7:0]);
    b.push_back(c.port_dst[15:8]); b.push_back(c.port_dst[7:0]);
    b.push_back(8'h04); b.push_back(8'h18); b.push_back(8'h00); b.push_back(8'h00);
    b.push_back(8'h4B); b.push_back(8'h50); b.push_back(format_of[seq] ? 8'h02 : 8'h01); b.push_back(8'(h.mode));
    for (int i = 3; i >= 0; i--) b.push_back(h.seq[8*i +: 8]);
    b.push_back(h.gaps[15:8]); b.push_back(h.gaps[7:0]);
    b.push_back(8'(h.flags)); b.push_back(8'(index));
    b.push_back(8'(first >> 8)); b.push_back(8'(first));
    b.push_back(8'(count >> 8)); b.push_back(8'(count));
    for (int col = first; col < first + count; col++)
      for (int k = 0; k < 4; k++) begin
        logic [15:0] p;
        p = position(seq, col, k);
        if (widths) b.push_back(width(seq, col, k));
        else begin b.push_back(p[15:8]); b.push_back(p[7:0]); end
      end
    crc = '1;
    foreach (b[i]) crc = crc_update(crc, b[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) b.push_back(crc[8*i +: 8]);
    f = new[b.size()];
    foreach (b[i]) f[i] = b[i];
  endfunction

  // RGMII receiver
  logic [3:0] low_nibble;
  logic       rise_ctl;
  logic [7:0] rx_bytes[$];
  logic       rx_active = 0, rx_error = 0;
  int         idle_bytes = 100;
  int         errors = 0;
  int         frames_good = 0, frames_cut = 0, frames_short = 0;
  int         gap_violations = 0;

  always @(posedge eth_txc) begin
    low_nibble = eth_txd;
    rise_ctl   = eth_tx_ctl;
  end

  // checker state
  logic [15:0] next_id = 0;
  int          last_seq = -1, last_index = -1;
  int          profiles_complete = 0;
  int          seqs_complete[$];
  eth_cfg_t    expect_cfg = ETH_CFG_RESET;
  int          frames_of_seq[int];
  logic [7:0]  dump_v2_first[], dump_v2_widths[], dump_v1_first[];

  task automatic check_frame();
    logic [7:0] f[];
    logic [7:0] e[];
    int seq, index;
    logic [31:0] crc;
    if (rx_bytes.size() < 8 || rx_bytes[7] != 8'hD5) begin
      $display("frame without preamble or SFD");
      errors++;
      return;
    end
    for (int i = 0; i < 7; i++)
      if (rx_bytes[i] != 8'h55) begin $display("bad preamble"); errors++; end
    f = new[rx_bytes.size() - 8];
    foreach (f[i]) f[i] = rx_bytes[i + 8];
    if (f.size() < FRAME_BYTES) begin
      frames_short++;
      return;
    end
    if (f.size() != FRAME_BYTES) begin
      $display("frame length %0d", f.size());
      errors++;
      return;
    end
    crc = '1;
    foreach (f[i]) crc = crc_update(crc, f[i]);
    if (crc != 32'hDEBB20E3) begin
      $display("FCS residue %h", crc);
      errors++;
    end
    seq   = int'({f[46], f[47], f[48], f[49]} - 32'hA0000000);
    index = f[53];
    if (!format_of.exists(seq) || index >= datagrams_of(seq)) begin
      $display("datagram %0d of profile %0d, which is not expected", index, seq);
      errors++;
      return;
    end
    expected_frame(e, seq, index, next_id, expect_cfg);
    foreach (e[i])
      if (e[i] !== f[i]) begin
        $display("seq %0d index %0d byte %0d got %h expected %h", seq, index, i, f[i], e[i]);
        errors++;
        break;
      end
    if (index == 0 ? !(seq > last_seq) : !(seq == last_seq && index == last_index + 1)) begin
      $display("order: seq %0d index %0d after seq %0d index %0d", seq, index, last_seq, last_index);
      errors++;
    end
    last_seq   = seq;
    last_index = index;
    next_id    = next_id + 1;
    frames_good++;
    frames_of_seq[seq] = frames_of_seq.exists(seq) ? frames_of_seq[seq] + 1 : 1;
    if (index == datagrams_of(seq) - 1) begin
      profiles_complete++;
      seqs_complete.push_back(seq);
    end
    if (format_of[seq] && index == 0 && dump_v2_first.size() == 0) dump_v2_first = f;
    if (format_of[seq] && index == DATAGRAMS && dump_v2_widths.size() == 0) dump_v2_widths = f;
    if (!format_of[seq] && index == 0 && dump_v1_first.size() == 0) dump_v1_first = f;
  endtask

  // The MAC's registered start test implies the buffer's own ready in the clock it acts, or
  // the first clock of a buffer reset, and a start in that clock is cut in the next. The MAC's
  // registered reset is never set together with its registered ready.
  bit start_in_reset = 0;
  int starts_in_reset = 0;

  always @(posedge eth_clk) begin
    if (dut.stream.mac.state == dut.stream.mac.IDLE && dut.stream.mac.start_ok
        && !((dut.stream.buffer.ready || dut.stream.buffer.eth_in_reset) && !dut.stream.mac.release_pulse)) begin
      $display("MAC start without a ready profile");
      errors++;
    end
    if (start_in_reset) starts_in_reset++;
    if (start_in_reset && !(dut.stream.mac.state == dut.stream.mac.GAP && dut.stream.mac.cut)) begin
      $display("MAC start in a buffer reset not cut");
      errors++;
    end
    if (dut.stream.mac.ready_q && dut.stream.mac.reset_q) begin
      $display("MAC ready and reset flops both set");
      errors++;
    end
    start_in_reset = dut.stream.mac.state == dut.stream.mac.IDLE && dut.stream.mac.start_ok
                     && dut.stream.buffer.eth_in_reset && eth_rst_n;
  end

  always @(negedge eth_txc) begin
    logic en, er;
    en = rise_ctl;
    er = rise_ctl ^ eth_tx_ctl;
    if (en) begin
      if (!rx_active) begin
        if (idle_bytes < 12) gap_violations++;
        rx_bytes.delete();
        rx_error = 0;
      end
      rx_active = 1;
      rx_bytes.push_back({eth_txd, low_nibble});
      if (er) rx_error = 1;
      idle_bytes = 0;
    end else begin
      if (rx_active) begin
        if (rx_error) frames_cut++;
        else check_frame();
      end
      rx_active = 0;
      idle_bytes++;
    end
  end

  // helpers
  task automatic wait_idle(int clocks);
    int quiet = 0;
    while (quiet < clocks) begin
      @(posedge eth_clk);
      quiet = (rx_active || dut.stream.mac.state != dut.stream.mac.IDLE || dut.stream.buffer.ready) ? 0 : quiet + 1;
    end
  endtask

  task automatic expect_equal(string what, int got, int want);
    if (got != want) begin
      $display("%s: got %0d expected %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic dump(string name, logic [7:0] f[]);
    int fd;
    if (f.size() == 0) begin
      $display("no frame for %s", name);
      errors++;
    end
    fd = $fopen(name, "w");
    foreach (f[i]) $fdisplay(fd, "%02x", f[i]);
    $fclose(fd);
  endtask

  int seq = 0;
  int sent_before, dropped_before, core_dropped_before, good_before, cut_before, complete_before;

  initial begin
    repeat (5) @(posedge core_clk);
    core_rst_n = 1;
    eth_rst_n  = 1;
    rx_link_ok = 1;
    repeat (20) @(posedge core_clk);

    // three profiles at the core rate, the format switched between each two
    feed_profile(seq++, 8, 1);
    feed_profile(seq++, 8, 0);
    feed_profile(seq++, 8, 1);
    wait_idle(200);
    expect_equal("sent after three", int'(stat.profiles_sent), 3);
    expect_equal("complete after three", profiles_complete, 3);
    expect_equal("good frames", frames_good, 3 * DATAGRAMS + 2 * WIDTH_DATAGRAMS);
    expect_equal("version 2 datagrams", frames_of_seq[0], DATAGRAMS + WIDTH_DATAGRAMS);
    expect_equal("version 1 datagrams", frames_of_seq[1], DATAGRAMS);
    expect_equal("version 2 datagrams again", frames_of_seq[2], DATAGRAMS + WIDTH_DATAGRAMS);

    // the format is taken with the first column alone
    feed_profile(seq++, 8, 0, 1);
    feed_profile(seq++, 8, 1, 1);
    wait_idle(200);
    expect_equal("format of the first column, version 1", frames_of_seq[3], DATAGRAMS);
    expect_equal("format of the first column, version 2", frames_of_seq[4], DATAGRAMS + WIDTH_DATAGRAMS);

    // burst faster than the wire: both halves fill, later profiles drop in the core domain, and
    // the two halves hold profiles of different formats
    sent_before = int'(stat.profiles_sent);
    complete_before = profiles_complete;
    for (int i = 0; i < 6; i++) feed_profile(seq++, 1, i % 2 == 0);
    wait_idle(200);
    if (core_dropped == 0) begin $display("burst dropped nothing"); errors++; end
    expect_equal("burst sent plus dropped", int'(stat.profiles_sent) - sent_before + int'(core_dropped), 6);
    expect_equal("burst complete", profiles_complete - complete_before, int'(stat.profiles_sent) - sent_before);

    // link down: whole profiles dropped and counted, nothing on the wire
    rx_link_ok = 0;
    good_before = frames_good;
    dropped_before = int'(stat.profiles_dropped);
    for (int i = 0; i < 2; i++) feed_profile(seq++, 8);
    wait_idle(200);
    expect_equal("dropped while down", int'(stat.profiles_dropped) - dropped_before, 2);
    expect_equal("frames while down", frames_good - good_before, 0);

    // link lost in the middle of a profile: the frame on the wire completes, the rest is dropped
    rx_link_ok = 1;
    sent_before = int'(stat.profiles_sent);
    dropped_before = int'(stat.profiles_dropped);
    good_before = frames_good;
    fork
      feed_profile(seq++, 8);
      begin
        wait (dut.stream.mac.datagram == 4'd5 && dut.stream.mac.state == dut.stream.mac.DATA);
        rx_link_ok = 0;
      end
    join
    wait_idle(200);
    rx_link_ok = 1;
    expect_equal("lost link dropped", int'(stat.profiles_dropped) - dropped_before, 1);
    expect_equal("lost link sent", int'(stat.profiles_sent) - sent_before, 0);
    expect_equal("lost link frames", frames_good - good_before, 6);

    // link lost in the width datagrams: the frame on the wire completes, the rest is dropped
    sent_before = int'(stat.profiles_sent);
    dropped_before = int'(stat.profiles_dropped);
    good_before = frames_good;
    fork
      feed_profile(seq++, 8);
      begin
        wait (dut.stream.mac.datagram == 19 && dut.stream.mac.state == dut.stream.mac.DATA);
        rx_link_ok = 0;
      end
    join
    wait_idle(200);
    rx_link_ok = 1;
    expect_equal("lost link in widths dropped", int'(stat.profiles_dropped) - dropped_before, 1);
    expect_equal("lost link in widths sent", int'(stat.profiles_sent) - sent_before, 0);
    expect_equal("lost link in widths frames", frames_good - good_before, 20);

    // tx_enable clear
    cfg.tx_enable = 0;
    dropped_before = int'(stat.profiles_dropped);
    feed_profile(seq++, 8);
    wait_idle(200);
    expect_equal("disabled dropped", int'(stat.profiles_dropped) - dropped_before, 1);
    cfg.tx_enable = 1;

    // new addresses mid-profile take effect with the next profile
    sent_before = int'(stat.profiles_sent);
    fork
      feed_profile(seq++, 8);
      begin
        wait (dut.stream.mac.datagram == 4'd2);
        cfg.mac_dst  = 48'h02_00_00_00_00_99;
        cfg.ip_dst   = 32'h0A_00_00_07;
        cfg.port_src = 16'd4000;
      end
    join
    wait_idle(200);
    expect_cfg = cfg;
    feed_profile(seq++, 8);
    wait_idle(200);
    expect_equal("sent around cfg change", int'(stat.profiles_sent) - sent_before, 2);

    // eth reset alone in mid-datagram, then a profile that starts right after it
    cut_before = frames_cut;
    good_before = frames_short;
    fork
      feed_profile(seq++, 8);
      begin
        wait (dut.stream.mac.datagram == 4'd3 && dut.stream.mac.state == dut.stream.mac.DATA);
        repeat (100) @(posedge eth_clk);
        eth_rst_n = 0;
        repeat (3) @(posedge eth_clk);
        eth_rst_n = 1;
      end
    join
    next_id = 0;
    wait (dut.stream.buffer.core_in_reset);
    @(posedge core_clk);
    while (dut.stream.buffer.core_in_reset) @(posedge core_clk);
    core_dropped_before = int'(core_dropped);
    sent_before = int'(stat.profiles_sent);
    feed_profile(seq++, 8);
    wait_idle(200);
    expect_equal("eth reset: core drops", int'(core_dropped) - core_dropped_before, 0);
    expect_equal("eth reset: frames ended with an error", frames_cut - cut_before, 0);
    expect_equal("eth reset: frames cut short", frames_short - good_before, 1);
    expect_equal("eth reset: next profile", int'(stat.profiles_sent) - sent_before, 1);

    // core reset alone in mid-datagram
    cut_before = frames_cut;
    dropped_before = int'(stat.profiles_dropped);
    feed_profile(seq++, 8);
    wait (dut.stream.mac.datagram == 4'd1 && dut.stream.mac.state == dut.stream.mac.DATA);
    repeat (300) @(posedge eth_clk);
    @(posedge core_clk);
    core_rst_n = 0;
    repeat (2) @(posedge core_clk);
    core_rst_n = 1;
    @(posedge core_clk);
    while (dut.stream.buffer.core_in_reset) @(posedge core_clk);
    sent_before = int'(stat.profiles_sent);
    feed_profile(seq++, 8);
    wait_idle(200);
    expect_equal("core reset: frames cut", frames_cut - cut_before, 1);
    expect_equal("core reset: profile dropped", int'(stat.profiles_dropped) - dropped_before, 1);
    expect_equal("core reset: next profile", int'(stat.profiles_sent) - sent_before, 1);

    // A core reset swept across the clocks around a profile's start, so that one lands in the
    // clock in which the MAC starts it: the MAC takes the buffer's reset a clock late.
    for (int k = 0; k < 16; k++) begin
      fork
        feed_profile(seq++, 1);
        begin
          @(posedge core_clk iff (prof_valid && prof_last));
          repeat (k) @(negedge eth_clk);
          core_rst_n = 0;
          repeat (2) @(posedge core_clk);
          core_rst_n = 1;
        end
      join
      @(posedge core_clk);
      while (dut.stream.buffer.core_in_reset) @(posedge core_clk);
      wait_idle(200);
    end
    if (starts_in_reset == 0) begin
      $display("no core reset landed in a MAC start clock");
      errors++;
    end
    sent_before = int'(stat.profiles_sent);
    feed_profile(seq++, 8);
    wait_idle(200);
    expect_equal("after the reset sweep: next profile", int'(stat.profiles_sent) - sent_before, 1);

    expect_equal("gap violations", gap_violations, 0);
    expect_equal("short frames in all", frames_short, 1);
    foreach (seqs_complete[i])
      expect_equal($sformatf("datagrams of profile %0d", seqs_complete[i]), frames_of_seq[seqs_complete[i]],
                   datagrams_of(seqs_complete[i]));

    // frames for the model comparison
    dump("profile_tx_v2_frame0.hex", dump_v2_first);
    dump("profile_tx_v2_frame16.hex", dump_v2_widths);
    dump("profile_tx_v1_frame0.hex", dump_v1_first);

    if (errors == 0) $display("PASS profile_tx_tb");
    else $display("FAIL profile_tx_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL profile_tx_tb: timeout");
    $finish;
  end

endmodule
