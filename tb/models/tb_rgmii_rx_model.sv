// Self-test of rgmii_rx_model with a behavioural sender, +bad=<n> plants one fault
`timescale 1ns/1ps

module tb_rgmii_rx_model;
  import kinabalu_pkg::*;

  localparam int COLS = 256;

  logic       clk = 0, txc = 0, tx_ctl = 0;
  logic [3:0] txd = 0;
  wire        rxc, rx_ctl;
  wire  [3:0] rxd;

  always #4 clk = ~clk;
  always @(clk) txc <= #2 clk;

  rgmii_rx_model #(.COLS(COLS)) phy (
    .eth_txc(txc), .eth_tx_ctl(tx_ctl), .eth_txd(txd), .eth_rxc(rxc), .eth_rx_ctl(rx_ctl), .eth_rxd(rxd));

  int bad = 0;
  logic [7:0] frame [$];

  // Planted faults, each must give model errors: 1 a payload byte flipped after the FCS, 2 a wrong
  // IP checksum, 3 version 1 on a width datagram of a version 2 profile, 4 the last width datagram
  // of a profile missing, 5 a width datagram with the first column of a position datagram, 6 a
  // width datagram with a column count of 128, 7 a width datagram one payload byte short
  localparam int BAD_CASES = 7;

  // Payloads in the order sent, to compare with the model's kept payloads
  logic [7:0] sent_payloads [$];

  function automatic logic [15:0] position(input int profile, input int column, input int rank);
    return 16'(profile * 1000 + column * 4 + rank);
  endfunction

  function automatic logic [7:0] width(input int profile, input int column, input int rank);
    return 8'(profile * 37 + column * 3 + rank + 1);
  endfunction

  // Profile 1 is sent in version 1, the others in version 2
  function automatic logic [7:0] profile_version(input int profile);
    return profile == 1 ? DGRAM_VERSION : DGRAM_VERSION_WIDTHS;
  endfunction

  function automatic int profile_datagrams(input int profile);
    return COLS / DGRAM_COLUMNS + (profile == 1 ? 0 : COLS / DGRAM_WIDTH_COLUMNS);
  endfunction

  task automatic put16(input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endtask

  task automatic send_datagram(input int profile, input int index, input int id);
    eth_cfg_t    cfg = ETH_CFG_RESET;
    logic [31:0] crc, sum;
    logic [7:0]  version;
    int          ip, first;
    int          last_index = profile_datagrams(profile) - 1;
    frame.delete();
    for (int i = 0; i < 3; i++) put16(cfg.mac_dst[47 - 16 * i -: 16]);
    for (int i = 0; i < 3; i++) put16(cfg.mac_src[47 - 16 * i -: 16]);
    put16(16'h0800);
    ip = frame.size();
    put16(16'h4500); put16(16'd1068); put16(16'(id)); put16(16'h4000); put16(16'h4011); put16(16'h0000);
    put16(cfg.ip_src[31:16]); put16(cfg.ip_src[15:0]); put16(cfg.ip_dst[31:16]); put16(cfg.ip_dst[15:0]);
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {frame[ip + i], frame[ip + i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = ~sum;
    if (bad == 2) sum ^= 1;
    frame[ip + 10] = sum[15:8];
    frame[ip + 11] = sum[7:0];
    put16(cfg.port_src); put16(cfg.port_dst); put16(16'd1048); put16(16'd0);
    version = profile_version(profile);
    if (bad == 3 && profile == 2 && index == last_index) version = DGRAM_VERSION;
    put16(DGRAM_MAGIC); frame.push_back(version); frame.push_back(8'd1);
    put16(16'(profile >> 16)); put16(16'(profile)); put16(16'd0); frame.push_back(8'd0); frame.push_back(8'(index));
    if (index < COLS / DGRAM_COLUMNS) begin
      put16(16'(DGRAM_COLUMNS * index)); put16(16'(DGRAM_COLUMNS));
      for (int c = 0; c < DGRAM_COLUMNS; c++)
        for (int r = 0; r < 4; r++) put16(position(profile, DGRAM_COLUMNS * index + c, r));
    end else begin
      first = DGRAM_WIDTH_COLUMNS * (index - COLS / DGRAM_COLUMNS);
      put16(16'(bad == 5 && profile == 0 ? DGRAM_COLUMNS * index : first));
      put16(16'(bad == 6 && profile == 3 ? DGRAM_COLUMNS : DGRAM_WIDTH_COLUMNS));
      for (int c = 0; c < DGRAM_WIDTH_COLUMNS; c++)
        for (int r = 0; r < 4; r++) frame.push_back(width(profile, first + c, r));
      if (bad == 7 && profile == 3) void'(frame.pop_back());
    end
    for (int i = 42; i < frame.size(); i++) sent_payloads.push_back(frame[i]);
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) begin
      crc ^= 32'(frame[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame.push_back(crc[8 * i +: 8]);
    if (bad == 1 && profile == 1) frame[100] ^= 8'h10;
    for (int i = 0; i < 8; i++) frame.push_front(i == 0 ? 8'hD5 : 8'h55);

    foreach (frame[i]) begin
      @(posedge clk);
      tx_ctl <= 1; txd <= frame[i][3:0];
      @(negedge clk);
      txd <= frame[i][7:4];
    end
    @(posedge clk);
    tx_ctl <= 0; txd <= 0;
    repeat (12) @(posedge clk);
  endtask

  initial begin
    int          errors = 0;
    int unsigned seq;
    logic [7:0]  mode, flags;
    logic [15:0] gaps;
    realtime     when;
    logic [15:0] positions [];
    logic [7:0]  widths [];
    logic [7:0]  version;
    int          count;
    int          id = 0;

    void'($value$plusargs("bad=%d", bad));
    if (bad > BAD_CASES) begin
      $display("FAIL tb_rgmii_rx_model_bad%0d: no such planted fault", bad);
      $finish;
    end
    repeat (10) @(posedge clk);
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < profile_datagrams(p); d++)
        if (!(bad == 4 && p == 0 && d == profile_datagrams(p) - 1)) send_datagram(p, d, id++);
    repeat (20) @(posedge clk);

    if (phy.profiles != 4) errors++;
    while (phy.prof_seq.size() > 0) begin
      phy.pop_profile(seq, mode, gaps, flags, when, positions, version, count, widths);
      if (version != profile_version(int'(seq)) || count != profile_datagrams(int'(seq))) errors++;
      if (widths.size() != (version == DGRAM_VERSION_WIDTHS ? 4 * COLS : 0)) errors++;
      for (int c = 0; c < COLS; c++)
        for (int r = 0; r < 4; r++) begin
          if (positions[4 * c + r] != position(int'(seq), c, r)) errors++;
          if (widths.size() != 0 && widths[4 * c + r] != width(int'(seq), c, r)) errors++;
        end
    end
    if (rxd != 4'b1101) errors++;
    for (int i = 0; i < phy.KEPT_DATAGRAMS * DGRAM_PAYLOAD_BYTES; i++)
      if (i >= phy.kept_payloads.size() || phy.kept_payloads[i] != sent_payloads[i]) errors++;

    if (bad == 0) begin
      if (errors == 0 && phy.errors == 0) $display("PASS tb_rgmii_rx_model");
      else $display("FAIL tb_rgmii_rx_model: %0d data errors, %0d model errors", errors, phy.errors);
    end else begin
      if (phy.errors != 0) $display("PASS tb_rgmii_rx_model_bad%0d (caught: %0d model errors)", bad, phy.errors);
      else $display("FAIL tb_rgmii_rx_model_bad%0d: planted fault not caught", bad);
    end
    $finish;
  end

endmodule
