// Gigabit PHY that checks and parses profile datagrams of both versions into the prof_* queues and drives in-band status
`timescale 1ns/1ps

module rgmii_rx_model
  import kinabalu_pkg::*;
#(
  parameter int  COLS         = 2048,
  parameter real T_SETUP      = 1.0,
  parameter real T_HOLD       = 1.0,
  parameter int  MIN_IFG      = 12,
  parameter int  REPORT_LIMIT = 20
) (
  input  logic       eth_txc,
  input  logic       eth_tx_ctl,
  input  logic [3:0] eth_txd,
  output logic       eth_rxc,
  output logic       eth_rx_ctl,
  output logic [3:0] eth_rxd
);

  localparam int POSITION_DATAGRAMS = COLS / DGRAM_COLUMNS;
  localparam int WIDTH_DATAGRAMS    = COLS / DGRAM_WIDTH_COLUMNS;
  localparam int FRAME_BYTES  = 8 + 14 + 20 + 8 + DGRAM_PAYLOAD_BYTES + 4;

  // Expected addressing, tests may change it along with the registers
  eth_cfg_t cfg = ETH_CFG_RESET;

  int errors      = 0;
  int frames      = 0;
  int datagrams   = 0;
  int profiles    = 0;
  int timing_violations = 0;

  // Completed profiles, oldest first
  int unsigned prof_seq   [$];
  logic [7:0]  prof_mode  [$];
  logic [15:0] prof_gaps  [$];
  logic [7:0]  prof_flags [$];
  realtime     prof_time  [$];
  logic [7:0]  prof_version [$];
  int          prof_datagrams [$];
  logic [15:0] prof_positions [$];   // COLS x 4 per profile, column-major, rank 0 first
  logic [7:0]  prof_widths [$];      // the same, for version 2 profiles only
  event        profile_done;

  // Payloads of the first datagrams after start, byte for byte, for a comparison with the
  // model's datagram encoder
  localparam int KEPT_DATAGRAMS = POSITION_DATAGRAMS + WIDTH_DATAGRAMS;
  logic [7:0]  kept_payloads [$];

  task automatic error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("%t rgmii_rx_model: ERROR %s", $realtime, message);
  endtask

  // While a test resets the transmitter or drops the link on purpose, a frame cut short, with
  // TX_ER or a bad FCS, a profile that stops early and a restarted IP identification are
  // counted here instead of as errors.
  bit allow_cut  = 0;
  int cut_frames = 0;
  int cut_profiles = 0;
  bit frame_cut  = 0;

  // A reset of the transmitter's domain restarts the IP identification at the next datagram
  bit id_may_restart = 0;

  // Transmit pin timing against TXC
  realtime data_changed = -1.0e9;
  realtime clock_edge   = -1.0e9;
  int      clock_edges  = 0;

  always @(eth_txd or eth_tx_ctl) begin
    data_changed = $realtime;
    if (clock_edges > 4 && $realtime - clock_edge < T_HOLD - 0.001) begin
      timing_violations++;
      error($sformatf("hold on TXD/TX_CTL %.3f ns", $realtime - clock_edge));
    end
  end

  always @(eth_txc) begin
    clock_edge = $realtime;
    clock_edges++;
    if (clock_edges > 4 && $realtime - data_changed < T_SETUP - 0.001) begin
      timing_violations++;
      error($sformatf("setup on TXD/TX_CTL %.3f ns", $realtime - data_changed));
    end
  end

  // Byte capture, low nibble on the rising edge
  logic [3:0] low_nibble;
  logic       tx_en;
  logic [7:0] frame_bytes [$];
  int         idle_bytes = 1000;
  bit         in_frame   = 0;

  always @(posedge eth_txc) begin
    low_nibble = eth_txd;
    tx_en      = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    logic tx_er;
    tx_er = tx_en ^ eth_tx_ctl;
    if (tx_en) begin
      if (!in_frame) begin
        if (idle_bytes < MIN_IFG) error($sformatf("inter-frame gap of %0d bytes", idle_bytes));
        in_frame = 1;
        frame_cut = 0;
        frame_bytes.delete();
      end
      if (tx_er && allow_cut) frame_cut = 1;
      else if (tx_er) error("TX_ER inside a frame");
      frame_bytes.push_back({eth_txd, low_nibble});
    end else begin
      if (in_frame) begin
        in_frame   = 0;
        idle_bytes = 0;
        check_frame();
      end
      if (tx_er) error("TX_ER outside a frame");
      idle_bytes++;
    end
  end

  // Frame checks
  function automatic logic [31:0] crc32(input int first, input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= 32'(frame_bytes[i]);
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] get16(input int offset);
    return {frame_bytes[offset], frame_bytes[offset + 1]};
  endfunction

  function automatic logic [31:0] get32(input int offset);
    return {get16(offset), get16(offset + 2)};
  endfunction

  function automatic logic [47:0] get48(input int offset);
    return {get16(offset), get32(offset + 2)};
  endfunction

  int          last_id    = -1;
  int          next_index = 0;
  event        datagram_taken;   // after each datagram that raised next_index
  int unsigned open_seq;
  logic [7:0]  open_mode, open_flags, open_version;
  logic [15:0] open_gaps;
  logic [15:0] open_positions [];
  logic [7:0]  open_widths [];

  function automatic int profile_datagrams(input logic [7:0] version);
    return version == DGRAM_VERSION_WIDTHS ? POSITION_DATAGRAMS + WIDTH_DATAGRAMS : POSITION_DATAGRAMS;
  endfunction

  task automatic check_frame();
    int          e, ip, udp, pay;
    logic [31:0] fcs, sum;
    logic [7:0]  version;
    int          index, first, count;
    bit          widths;

    frames++;
    if (allow_cut && (frame_cut || frame_bytes.size() != FRAME_BYTES ||
                      crc32(8, frame_bytes.size() - 12) !=
                      {frame_bytes[$], frame_bytes[$ - 1], frame_bytes[$ - 2], frame_bytes[$ - 3]})) begin
      $display("%t rgmii_rx_model: frame of %0d bytes cut off", $realtime, frame_bytes.size());
      cut_frames++;
      last_id = -1;

      // The open profile cannot complete. It is counted now, because the next datagram 0 can
      // come long after the disturbance, when cuts are errors again.
      if (next_index != 0) begin
        cut_profiles++;
        next_index = 0;
      end
      return;
    end
    if (frame_bytes.size() != FRAME_BYTES) begin
      error($sformatf("frame of %0d bytes, expected %0d", frame_bytes.size(), FRAME_BYTES));
      return;
    end
    for (int i = 0; i < 7; i++)
      if (frame_bytes[i] != 8'h55) error($sformatf("preamble byte %0d is %h", i, frame_bytes[i]));
    if (frame_bytes[7] != 8'hD5) error("missing SFD");

    // Ethernet
    e   = 8;
    fcs = crc32(e, FRAME_BYTES - 12);
    if ({frame_bytes[FRAME_BYTES - 1], frame_bytes[FRAME_BYTES - 2], frame_bytes[FRAME_BYTES - 3], frame_bytes[FRAME_BYTES - 4]} != fcs) begin
      error("FCS mismatch");
      return;
    end
    if (get48(e) != cfg.mac_dst)     error($sformatf("destination MAC %h", get48(e)));
    if (get48(e + 6) != cfg.mac_src) error($sformatf("source MAC %h", get48(e + 6)));
    if (get16(e + 12) != 16'h0800)   error($sformatf("ethertype %h", get16(e + 12)));

    // IPv4
    ip = e + 14;
    if (frame_bytes[ip] != 8'h45)       error($sformatf("version/IHL %h", frame_bytes[ip]));
    if (frame_bytes[ip + 1] != 8'h00)   error("DSCP/ECN not zero");
    if (get16(ip + 2) != 16'd1068)      error($sformatf("IP total length %0d", get16(ip + 2)));
    if (last_id >= 0 && get16(ip + 4) != 16'(last_id + 1) && !((allow_cut || id_may_restart) && get16(ip + 4) == 16'd0))
      error($sformatf("IP identification %0d after %0d", get16(ip + 4), last_id));
    if (get16(ip + 4) == 16'd0) id_may_restart = 0;
    last_id = int'(get16(ip + 4));
    if (get16(ip + 6) != 16'h4000)      error($sformatf("IP flags/fragment %h", get16(ip + 6)));
    if (frame_bytes[ip + 8] != 8'd64)   error($sformatf("TTL %0d", frame_bytes[ip + 8]));
    if (frame_bytes[ip + 9] != 8'd17)   error($sformatf("IP protocol %0d", frame_bytes[ip + 9]));
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += 32'(get16(ip + i));
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    if (sum[15:0] != 16'hFFFF)          error("IP header checksum");
    if (get32(ip + 12) != cfg.ip_src)   error($sformatf("source IP %h", get32(ip + 12)));
    if (get32(ip + 16) != cfg.ip_dst)   error($sformatf("destination IP %h", get32(ip + 16)));

    // UDP
    udp = ip + 20;
    if (get16(udp) != cfg.port_src)     error($sformatf("source port %0d", get16(udp)));
    if (get16(udp + 2) != cfg.port_dst) error($sformatf("destination port %0d", get16(udp + 2)));
    if (get16(udp + 4) != 16'd1048)     error($sformatf("UDP length %0d", get16(udp + 4)));
    if (get16(udp + 6) != 16'd0)        error("UDP checksum not zero");

    // Datagram header
    pay = udp + 8;
    if (get16(pay) != DGRAM_MAGIC) error($sformatf("magic %h", get16(pay)));
    version = frame_bytes[pay + 2];
    if (version != DGRAM_VERSION && version != DGRAM_VERSION_WIDTHS) error($sformatf("version %0d", version));
    index = int'(frame_bytes[pay + 11]);
    widths = index >= POSITION_DATAGRAMS;
    first  = widths ? DGRAM_WIDTH_COLUMNS * (index - POSITION_DATAGRAMS) : DGRAM_COLUMNS * index;
    count  = widths ? DGRAM_WIDTH_COLUMNS : DGRAM_COLUMNS;
    if (get16(pay + 12) != 16'(first))
      error($sformatf("first column %0d in datagram %0d", get16(pay + 12), index));
    if (get16(pay + 14) != 16'(count))
      error($sformatf("column count %0d in datagram %0d", get16(pay + 14), index));
    datagrams++;
    if (kept_payloads.size() < KEPT_DATAGRAMS * DGRAM_PAYLOAD_BYTES)
      for (int i = 0; i < DGRAM_PAYLOAD_BYTES; i++) kept_payloads.push_back(frame_bytes[pay + i]);

    // Profile assembly, datagrams arrive in index order
    if (index == 0) begin
      if (next_index != 0 && allow_cut) cut_profiles++;
      else if (next_index != 0) error($sformatf("profile %0d cut after %0d datagrams", open_seq, next_index));
      open_seq     = get32(pay + 4);
      open_mode    = frame_bytes[pay + 3];
      open_gaps    = get16(pay + 8);
      open_flags   = frame_bytes[pay + 10];
      open_version = version;
      open_positions = new[COLS * 4];
      open_widths    = new[version == DGRAM_VERSION_WIDTHS ? COLS * 4 : 0];
      next_index = 0;
    end
    if (index != next_index || index >= profile_datagrams(open_version)) begin
      error($sformatf("datagram %0d where %0d was expected in a version %0d profile", index, next_index, open_version));
      next_index = 0;
      return;
    end
    if (version != open_version)
      error($sformatf("datagram %0d has version %0d, datagram 0 had %0d", index, version, open_version));
    if (get32(pay + 4) != open_seq || frame_bytes[pay + 3] != open_mode || get16(pay + 8) != open_gaps ||
        frame_bytes[pay + 10] != open_flags)
      error($sformatf("header of datagram %0d differs from datagram 0", index));
    if (widths)
      for (int c = 0; c < DGRAM_WIDTH_COLUMNS; c++)
        for (int r = 0; r < 4; r++)
          open_widths[(first + c) * 4 + r] = frame_bytes[pay + 16 + 4 * c + r];
    else
      for (int c = 0; c < DGRAM_COLUMNS; c++)
        for (int r = 0; r < 4; r++)
          open_positions[(first + c) * 4 + r] = get16(pay + 16 + 8 * c + 2 * r);
    next_index++;
    ->datagram_taken;

    if (next_index == profile_datagrams(open_version)) begin
      prof_seq.push_back(open_seq);
      prof_mode.push_back(open_mode);
      prof_gaps.push_back(open_gaps);
      prof_flags.push_back(open_flags);
      prof_version.push_back(open_version);
      prof_datagrams.push_back(next_index);
      prof_time.push_back($realtime);
      foreach (open_positions[i]) prof_positions.push_back(open_positions[i]);
      foreach (open_widths[i]) prof_widths.push_back(open_widths[i]);
      next_index = 0;
      profiles++;
      ->profile_done;
    end
  endtask

  // Removes the oldest profile from the queues. A version 1 profile gives no widths.
  task automatic pop_profile(output int unsigned seq, output logic [7:0] mode, output logic [15:0] gaps,
                             output logic [7:0] flags, output realtime when, ref logic [15:0] positions [],
                             output logic [7:0] version, output int datagram_count, ref logic [7:0] widths []);
    seq   = prof_seq.pop_front();
    mode  = prof_mode.pop_front();
    gaps  = prof_gaps.pop_front();
    flags = prof_flags.pop_front();
    when  = prof_time.pop_front();
    version        = prof_version.pop_front();
    datagram_count = prof_datagrams.pop_front();
    positions = new[COLS * 4];
    for (int i = 0; i < COLS * 4; i++) positions[i] = prof_positions.pop_front();
    widths = new[version == DGRAM_VERSION_WIDTHS ? COLS * 4 : 0];
    foreach (widths[i]) widths[i] = prof_widths.pop_front();
  endtask

  // Receive side: clock and in-band status
  real  rx_half_period = 4.0;
  bit   rx_running     = 1;
  logic link_up        = 1;
  logic [1:0] speed    = 2'b10;
  logic duplex         = 1;

  task automatic set_status(input logic link, input logic [1:0] speed_code, input logic full_duplex);
    link_up = link;
    speed   = speed_code;
    duplex  = full_duplex;
    rx_half_period = speed_code == 2'b10 ? 4.0 : speed_code == 2'b01 ? 20.0 : 200.0;
  endtask

  task automatic stop_rx_clock();
    rx_running = 0;
  endtask

  task automatic start_rx_clock();
    rx_running = 1;
  endtask

  initial begin
    eth_rxc = 0;
    forever begin
      if (!rx_running) wait (rx_running);
      #(rx_half_period) eth_rxc = ~eth_rxc;
    end
  end

  // Status moves a quarter period after the falling edge, clear of both sampling edges
  initial begin
    eth_rx_ctl = 0;
    eth_rxd    = {duplex, speed, link_up};
    forever begin
      @(negedge eth_rxc);
      #(rx_half_period / 2.0);
      eth_rxd = {duplex, speed, link_up};
    end
  end

endmodule
