// Datagram builder and MAC for finished profiles
//
// A version 1 profile leaves as COLS/128 position datagrams, and a version 2 profile as the same
// datagrams followed by COLS/256 width datagrams. Each is one Ethernet frame, sent a byte per
// eth_clk as a 12-byte gap, the preamble, a 58-byte header (Ethernet, IPv4, UDP and the profile
// header), 1,024 bytes of positions or widths and the FCS. The addresses, the frame header and the
// format are latched when a profile starts, so all datagrams of one profile agree. Without a
// gigabit link or with tx_enable clear the profile is released unsent and counted, and a link lost
// mid-profile drops the rest of it.
module profile_mac
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048
) (
  input  logic             clk,
  input  logic             rst_n,
  input  eth_cfg_t         cfg,
  input  logic             link_ok,

  // profile buffer
  input  logic             ready,
  input  frame_hdr_t       hdr,
  input  logic             format,
  output logic             rd_en,
  output logic [10:0]      rd_column,
  input  logic [3:0][15:0] rd_positions,
  input  logic [3:0][7:0]  rd_widths,
  output logic             release_pulse,
  input  logic             buffer_in_reset,

  // byte stream to the RGMII pads
  output logic             tx_en,
  output logic             tx_er,
  output logic [7:0]       tx_data,

  output eth_stat_t        stat
);

  localparam int POSITION_DATAGRAMS = COLS / DGRAM_COLUMNS;
  localparam int DATAGRAMS          = POSITION_DATAGRAMS + COLS / DGRAM_WIDTH_COLUMNS;
  localparam int DB                 = $clog2(DATAGRAMS);
  localparam int GAP_BYTES          = 12;
  localparam int PREAMBLE_BYTES     = 8;
  localparam int HEADER_BYTES       = 14 + 20 + 8 + DGRAM_HEADER_BYTES;
  localparam int DATA_BYTES         = DGRAM_COLUMNS * 8;
  localparam logic [15:0] IP_LENGTH  = 16'(20 + 8 + DGRAM_PAYLOAD_BYTES);
  localparam logic [15:0] UDP_LENGTH = 16'(8 + DGRAM_PAYLOAD_BYTES);

  if (COLS % DGRAM_WIDTH_COLUMNS != 0 || DGRAM_WIDTH_COLUMNS * 4 != DATA_BYTES) begin : format_check
    $error("profile_mac: COLS %0d does not fill whole width datagrams", COLS);
  end

  // Sum of the IPv4 header words that never change.
  localparam logic [16:0] IP_FIXED_SUM = 17'h4500 + 17'(IP_LENGTH) + 17'h4000 + 17'h4011;

  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // Positions and widths go out in rank order, positions big-endian.
  function automatic logic [63:0] position_bytes(logic [3:0][15:0] positions);
    return {positions[0], positions[1], positions[2], positions[3]};
  endfunction

  function automatic logic [31:0] width_bytes(logic [3:0][7:0] widths);
    return {widths[0], widths[1], widths[2], widths[3]};
  endfunction

  typedef enum logic [2:0] {
    IDLE, GAP, PREAMBLE, HEADER, DATA, FCS, ABORT
  } state_e;

  state_e        state;
  logic [10:0]   count;
  logic [DB-1:0] datagram;
  logic [10:0]   first_column;
  logic          width_datagram;
  logic          active_format;
  logic [7:0]    rd_index;
  /* verilator lint_off UNUSEDSIGNAL */  // tx_enable and slot are not sent
  eth_cfg_t    active_cfg;
  frame_hdr_t  active_hdr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] ip_id;
  logic [15:0] ip_checksum;
  logic [HEADER_BYTES*8-1:0] header_shift;
  logic [63:0] data_shift;
  logic [31:0] crc;
  logic [7:0]  stream_byte;
  logic        last_datagram;
  logic        in_frame;
  logic        cut;
  logic [31:0] profiles_sent;
  logic [15:0] profiles_dropped;
  logic        drop_now;

  assign last_datagram = datagram == (active_format ? DB'(DATAGRAMS - 1) : DB'(POSITION_DATAGRAMS - 1));

  // IPv4 header checksum
  // The inputs are latched at least GAP_BYTES clocks before the header loads, so the
  // four pipeline stages below have settled by then.
  logic [17:0] sum_address;
  logic [16:0] sum_fixed;
  logic [18:0] sum_total;
  logic [16:0] sum_fold;

  always_ff @(posedge clk) begin
    sum_address <= 18'(active_cfg.ip_src[31:16]) + 18'(active_cfg.ip_src[15:0])
                 + 18'(active_cfg.ip_dst[31:16]) + 18'(active_cfg.ip_dst[15:0]);
    sum_fixed   <= IP_FIXED_SUM + 17'(ip_id);
    sum_total   <= 19'(sum_address) + 19'(sum_fixed);
    sum_fold    <= 17'(sum_total[15:0]) + 17'(sum_total[18:16]);
    ip_checksum <= ~(sum_fold[15:0] + 16'(sum_fold[16]));
  end

  // byte source
  always_comb
    case (state)
      PREAMBLE: stream_byte = (count == 11'(PREAMBLE_BYTES - 1)) ? 8'hD5 : 8'h55;
      HEADER:   stream_byte = header_shift[HEADER_BYTES*8-1 -: 8];
      DATA:     stream_byte = data_shift[63:56];
      FCS:      stream_byte = ~crc[7:0];
      default:  stream_byte = 8'h00;
    endcase

  // The buffer's ready is a gray compare behind its reset handshake, so it is taken a clock
  // late. A release clears it a clock later still, so the two clocks after a release are
  // skipped. The buffer's reset is taken a clock late as well, since the buffer can sit far
  // from the MAC and the cut reaches every enable of the sequencer.
  logic ready_q, release_q, reset_q, start_ok;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_q   <= 1'b0;
      release_q <= 1'b0;
      reset_q   <= 1'b0;
    end else begin
      ready_q   <= ready;
      release_q <= release_pulse;
      reset_q   <= buffer_in_reset;
    end

  // A buffer reset mid-frame ends the frame with an error symbol so the receiver discards it.
  // The frame runs one byte on before the error symbol, a byte already in the shift
  // registers. A profile started in the first clock of a reset is cut in its gap and counted
  // dropped; its buffer half is emptied by the reset.
  assign in_frame = state inside {PREAMBLE, HEADER, DATA, FCS};
  assign cut      = reset_q && (in_frame || state == GAP);

  // ready_q is clear whenever reset_q is set, because ready is clear in reset
  assign start_ok = ready_q && !release_pulse && !release_q;

  // buffer reads
  // The buffer returns a column four clocks after rd_en and the column registers add one more. A
  // position column is read eight clocks before it is loaded, one column ahead. A width column
  // lasts only four bytes, so it is read two columns ahead, and the word then still holds
  // when it is loaded, because the next read lands a clock after that.
  always_comb begin
    rd_en = 1'b0;
    if (!cut)
      case (state)
        HEADER: rd_en = (count == 11'd0) || (count == 11'(HEADER_BYTES - 1))
                     || (width_datagram && count == 11'(HEADER_BYTES - 5));
        DATA:   rd_en = width_datagram ? (count[1:0] == 2'd3) && (count < 11'(DATA_BYTES - 12))
                                       : (count[2:0] == 3'd7) && (count < 11'(DATA_BYTES - 16));
        default: ;
      endcase
  end

  // first_column is a multiple of the datagram's column count, so the OR is the sum
  assign rd_column = first_column | 11'(rd_index);

  logic [3:0][15:0] column_positions;
  logic [3:0][7:0]  column_widths;

  always_ff @(posedge clk) begin
    column_positions <= rd_positions;
    column_widths    <= rd_widths;
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      count            <= '0;
      datagram         <= '0;
      first_column     <= '0;
      width_datagram   <= 1'b0;
      active_format    <= 1'b0;
      rd_index         <= '0;
      active_cfg       <= ETH_CFG_RESET;
      active_hdr       <= '0;
      ip_id            <= '0;
      release_pulse    <= 1'b0;
      profiles_sent    <= '0;
      profiles_dropped <= '0;
      drop_now         <= 1'b0;
    end else begin
      release_pulse <= 1'b0;
      count         <= count + 11'd1;

      // a dropped profile is counted a clock later, off the buffer's ready decode
      drop_now <= 1'b0;
      if (drop_now)
        profiles_dropped <= profiles_dropped + 16'd1;

      if (rd_en)
        rd_index <= rd_index + 8'd1;

      if (cut) begin
        state            <= (state == GAP) ? IDLE : ABORT;
        drop_now <= 1'b1;
      end else
        case (state)
          IDLE: begin
            count          <= '0;
            datagram       <= '0;
            first_column   <= '0;
            width_datagram <= 1'b0;
            if (start_ok) begin
              if (link_ok && cfg.tx_enable) begin
                state         <= GAP;
                active_cfg    <= cfg;
                active_hdr    <= hdr;
                active_format <= format;
              end else begin
                release_pulse <= 1'b1;
                drop_now      <= 1'b1;
              end
            end
          end

          GAP:
            if (count == 11'(GAP_BYTES - 1)) begin
              state    <= PREAMBLE;
              count    <= '0;
              rd_index <= '0;
            end

          PREAMBLE:
            if (count == 11'(PREAMBLE_BYTES - 1)) begin
              state <= HEADER;
              count <= '0;
            end

          HEADER:
            if (count == 11'(HEADER_BYTES - 1)) begin
              state <= DATA;
              count <= '0;
            end

          DATA:
            if (count == 11'(DATA_BYTES - 1)) begin
              state <= FCS;
              count <= '0;
            end

          FCS:
            if (count == 11'd3) begin
              count <= '0;
              ip_id <= ip_id + 16'd1;
              if (last_datagram) begin
                state         <= IDLE;
                release_pulse <= 1'b1;
                profiles_sent <= profiles_sent + 32'd1;
              end else if (!link_ok) begin
                state         <= IDLE;
                release_pulse <= 1'b1;
                drop_now      <= 1'b1;
              end else begin
                state    <= GAP;
                datagram <= datagram + 1'b1;
                if (datagram == DB'(POSITION_DATAGRAMS - 1)) begin
                  width_datagram <= 1'b1;
                  first_column   <= '0;
                end else
                  first_column <= first_column + (width_datagram ? 11'(DGRAM_WIDTH_COLUMNS) : 11'(DGRAM_COLUMNS));
              end
            end

          ABORT: begin
            state <= IDLE;
          end

          default: state <= IDLE;
        endcase
    end

  // Datagram shift registers and FCS. They take no reset and ignore a cut, because
  // a cut frame sends nothing more and the next one loads them before use. This
  // keeps the buffer reset out of their enables, which reach about 560 flops.
  // The two loads are decoded a clock early for the same reason. A cut in between
  // moves the state on, and the stray load is then harmless.
  logic header_due;
  logic data_due;

  always_ff @(posedge clk) begin
    header_due <= state == GAP && count == 11'(GAP_BYTES - 2);
    data_due   <= state == HEADER && count == 11'(HEADER_BYTES - 2);

    if (header_due)
      header_shift <= {
        active_cfg.mac_dst, active_cfg.mac_src, 16'h0800,
        8'h45, 8'h00, IP_LENGTH, ip_id, 16'h4000, 8'd64, 8'd17, ip_checksum,
        active_cfg.ip_src, active_cfg.ip_dst,
        active_cfg.port_src, active_cfg.port_dst, UDP_LENGTH, 16'h0000,
        DGRAM_MAGIC, active_format ? DGRAM_VERSION_WIDTHS : DGRAM_VERSION, 6'd0, active_hdr.mode,
        active_hdr.seq, active_hdr.gaps, 3'd0, active_hdr.flags, 8'(datagram), 16'(first_column),
        width_datagram ? 16'(DGRAM_WIDTH_COLUMNS) : 16'(DGRAM_COLUMNS)
      };
    else if (state == HEADER)
      header_shift <= header_shift << 8;

    if (data_due || (state == DATA && (width_datagram ? count[1:0] == 2'd3 : count[2:0] == 3'd7)))
      data_shift <= width_datagram ? {width_bytes(column_widths), 32'd0} : position_bytes(column_positions);
    else if (state == DATA)
      data_shift <= data_shift << 8;

    case (state)
      PREAMBLE:     crc <= '1;
      HEADER, DATA: crc <= crc_byte(crc, stream_byte);
      FCS:          crc <= crc >> 8;
      default: ;
    endcase
  end

  assign stat = '{link_up: link_ok, profiles_sent: profiles_sent, profiles_dropped: profiles_dropped};

  // output register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tx_en   <= 1'b0;
      tx_er   <= 1'b0;
      tx_data <= '0;
    end else begin
      tx_en   <= in_frame;
      tx_er   <= cut && in_frame;
      tx_data <= stream_byte;
    end

endmodule
