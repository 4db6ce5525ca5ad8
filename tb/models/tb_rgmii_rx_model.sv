// Self-test of rgmii_rx_model with a behavioural sender (+bad=1 flips a payload byte, +bad=2 breaks the IP checksum)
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

  function automatic logic [15:0] position(input int profile, input int column, input int rank);
    return 16'(profile * 1000 + column * 4 + rank);
  endfunction

  task automatic put16(input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endtask

  task automatic send_datagram(input int profile, input int index, input int id);
    eth_cfg_t    cfg = ETH_CFG_RESET;
    logic [31:0] crc, sum;
    int          ip;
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
    put16(DGRAM_MAGIC); frame.push_back(DGRAM_VERSION); frame.push_back(8'd1);
    put16(16'(profile >> 16)); put16(16'(profile)); put16(16'd0); frame.push_back(8'd0); frame.push_back(8'(index));
    put16(16'(128 * index)); put16(16'd128);
    for (int c = 0; c < 128; c++)
      for (int r = 0; r < 4; r++) put16(position(profile, 128 * index + c, r));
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

    void'($value$plusargs("bad=%d", bad));
    repeat (10) @(posedge clk);
    for (int p = 0; p < 3; p++)
      for (int d = 0; d < COLS / 128; d++) send_datagram(p, d, 2 * p + d);
    repeat (20) @(posedge clk);

    if (phy.profiles != 3) errors++;
    while (phy.prof_seq.size() > 0) begin
      phy.pop_profile(seq, mode, gaps, flags, when, positions);
      for (int c = 0; c < COLS; c++)
        for (int r = 0; r < 4; r++)
          if (positions[4 * c + r] != position(int'(seq), c, r)) errors++;
    end
    if (rxd != 4'b1101) errors++;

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
