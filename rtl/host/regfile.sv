// Register file in the core domain
//
// Host requests arrive one at a time from the bridge. A write is applied one clock after the
// request is taken, and the response carries the register value read one clock later, so a
// write is answered with the value it left behind. Configuration registers drive the core
// copies directly and feed the domain links, while status registers are read-only snapshots
// delivered by those links. Addresses 0x0200 to 0x02FF are passed to the trace, which
// decodes its own offsets.
module regfile
  import kinabalu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // host requests
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_status,
  output logic [31:0]  rsp_data,

  // configuration, core-domain copies
  output core_cfg_t    core_cfg,
  output logic         profile_format,
  output mem_cfg_t     mem_cfg,
  output sensor_cfg_t  sensor_cfg,
  output eth_cfg_t     eth_cfg,
  input  logic         mem_cfg_current,
  input  logic         sensor_cfg_current,
  input  logic         eth_cfg_current,

  // status, already in the core domain
  input  core_stat_t   core_stat,
  input  logic [15:0]  buffer_dropped,
  input  mem_stat_t    mem_stat,
  input  sensor_stat_t sensor_stat,
  input  logic [15:0]  sensor_overflows,
  input  eth_stat_t    eth_stat,
  input  logic [15:0]  host_timeouts,
  input  logic [15:0]  host_discards,

  // trace window
  output logic [7:0]   trace_addr,
  output logic         trace_write,
  output logic [31:0]  trace_wdata,
  output logic         trace_read,
  input  logic [31:0]  trace_rdata,
  input  logic         trace_mapped,
  input  logic         trace_writable
);

  localparam logic [31:0] ID_VALUE      = 32'h4B4E424C;
  localparam logic [31:0] VERSION_VALUE = 32'h0001_0001;

  // register addresses
  localparam logic [15:0] A_ID              = 16'h0000;
  localparam logic [15:0] A_VERSION         = 16'h0001;
  localparam logic [15:0] A_CFG_STATUS      = 16'h0002;
  localparam logic [15:0] A_HOST_ERRORS     = 16'h0003;
  localparam logic [15:0] A_SCRATCH         = 16'h0004;
  localparam logic [15:0] A_G0_0            = 16'h0010;
  localparam logic [15:0] A_G1_1            = 16'h0014;
  localparam logic [15:0] A_G2_1            = 16'h0017;
  localparam logic [15:0] A_THRESH          = 16'h001A;
  localparam logic [15:0] A_NYMIN           = 16'h001B;
  localparam logic [15:0] A_RANK_WEIGHT     = 16'h001C;
  localparam logic [15:0] A_PROFILE_FORMAT  = 16'h001D;
  localparam logic [15:0] A_MEM_MODE        = 16'h0020;
  localparam logic [15:0] A_MEM_CAPTURE     = 16'h0021;
  localparam logic [15:0] A_MEM_CONTROL     = 16'h0022;
  localparam logic [15:0] A_SENSOR_CONTROL  = 16'h0028;
  localparam logic [15:0] A_MAC_SRC_HIGH    = 16'h0030;
  localparam logic [15:0] A_MAC_SRC_LOW     = 16'h0031;
  localparam logic [15:0] A_MAC_DST_HIGH    = 16'h0032;
  localparam logic [15:0] A_MAC_DST_LOW     = 16'h0033;
  localparam logic [15:0] A_IP_SRC          = 16'h0034;
  localparam logic [15:0] A_IP_DST          = 16'h0035;
  localparam logic [15:0] A_PORTS           = 16'h0036;
  localparam logic [15:0] A_ETH_CONTROL     = 16'h0037;
  localparam logic [15:0] A_CORE_FRAMES_IN  = 16'h0100;
  localparam logic [15:0] A_CORE_ABORTED    = 16'h0101;
  localparam logic [15:0] A_CORE_PROFILES   = 16'h0102;
  localparam logic [15:0] A_CORE_DROPPED    = 16'h0103;
  localparam logic [15:0] A_BUFFER_DROPPED  = 16'h0104;
  localparam logic [15:0] A_CORE_STATE      = 16'h0105;
  localparam logic [15:0] A_MEM_STATE       = 16'h0110;
  localparam logic [15:0] A_MEM_COMMITTED   = 16'h0111;
  localparam logic [15:0] A_MEM_DROPPED     = 16'h0112;
  localparam logic [15:0] A_MEM_GAPS        = 16'h0113;
  localparam logic [15:0] A_MEM_LOSSES      = 16'h0114;
  localparam logic [15:0] A_SENSOR_STATE    = 16'h0120;
  localparam logic [15:0] A_SENSOR_DECODE   = 16'h0121;
  localparam logic [15:0] A_SENSOR_TRAINING = 16'h0122;
  localparam logic [15:0] A_SENSOR_ALIGN    = 16'h0123;
  localparam logic [15:0] A_SENSOR_FRAMES   = 16'h0124;
  localparam logic [15:0] A_SENSOR_OVERFLOWS = 16'h0125;
  localparam logic [15:0] A_ETH_STATE       = 16'h0130;
  localparam logic [15:0] A_ETH_SENT        = 16'h0131;
  localparam logic [15:0] A_ETH_DROPPED     = 16'h0132;

  localparam logic [3:0] OP_READ  = 4'h1;
  localparam logic [3:0] OP_WRITE = 4'h2;

  // request handling
  typedef enum logic [1:0] {WAIT, APPLY, ANSWER, SEND} step_e;

  step_e       step;
  logic        write;
  logic [15:0] addr;
  logic [31:0] wdata;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;
  logic        trace_selected;

  assign req_ready      = step == WAIT;
  assign trace_selected = addr[15:8] == 8'h02;

  // read mux
  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (addr)
      A_ID:              read_value = ID_VALUE;
      A_VERSION:         read_value = VERSION_VALUE;
      A_CFG_STATUS:      read_value = {mem_cfg_current && sensor_cfg_current && eth_cfg_current, 28'd0,
                                       eth_cfg_current, sensor_cfg_current, mem_cfg_current};
      A_HOST_ERRORS:     read_value = {host_timeouts, host_discards};
      A_SCRATCH:         begin read_value = scratch; writable = 1'b1; end
      A_G0_0, A_G0_0 + 16'd1, A_G0_0 + 16'd2, A_G0_0 + 16'd3: begin
        read_value = 32'(signed'(core_cfg.g0[addr[1:0]]));
        writable   = 1'b1;
      end
      A_G1_1, A_G1_1 + 16'd1, A_G1_1 + 16'd2: begin
        read_value = 32'(signed'(core_cfg.g1[2'(addr - A_G1_1 + 16'd1)]));
        writable   = 1'b1;
      end
      A_G2_1, A_G2_1 + 16'd1, A_G2_1 + 16'd2: begin
        read_value = 32'(signed'(core_cfg.g2[2'(addr - A_G2_1 + 16'd1)]));
        writable   = 1'b1;
      end
      A_THRESH:          begin read_value = 32'(core_cfg.thresh); writable = 1'b1; end
      A_NYMIN:           begin read_value = 32'(core_cfg.nymin); writable = 1'b1; end
      A_RANK_WEIGHT:     begin read_value = 32'(core_cfg.rank_weight); writable = 1'b1; end
      A_PROFILE_FORMAT:  begin read_value = 32'(profile_format); writable = 1'b1; end
      A_MEM_MODE:        begin read_value = 32'(mem_cfg.mode); writable = 1'b1; end
      A_MEM_CAPTURE:     begin read_value = 32'(mem_cfg.capture_count); writable = 1'b1; end
      A_MEM_CONTROL:     begin read_value = {30'd0, mem_cfg.capture_keep, mem_cfg.replay_loop}; writable = 1'b1; end
      A_SENSOR_CONTROL:  begin read_value = 32'(sensor_cfg.rx_enable); writable = 1'b1; end
      A_MAC_SRC_HIGH:    begin read_value = 32'(eth_cfg.mac_src[47:32]); writable = 1'b1; end
      A_MAC_SRC_LOW:     begin read_value = eth_cfg.mac_src[31:0]; writable = 1'b1; end
      A_MAC_DST_HIGH:    begin read_value = 32'(eth_cfg.mac_dst[47:32]); writable = 1'b1; end
      A_MAC_DST_LOW:     begin read_value = eth_cfg.mac_dst[31:0]; writable = 1'b1; end
      A_IP_SRC:          begin read_value = eth_cfg.ip_src; writable = 1'b1; end
      A_IP_DST:          begin read_value = eth_cfg.ip_dst; writable = 1'b1; end
      A_PORTS:           begin read_value = {eth_cfg.port_src, eth_cfg.port_dst}; writable = 1'b1; end
      A_ETH_CONTROL:     begin read_value = 32'(eth_cfg.tx_enable); writable = 1'b1; end
      A_CORE_FRAMES_IN:  read_value = core_stat.frames_in;
      A_CORE_ABORTED:    read_value = 32'(core_stat.frames_aborted);
      A_CORE_PROFILES:   read_value = core_stat.profiles_out;
      A_CORE_DROPPED:    read_value = 32'(core_stat.profiles_dropped);
      A_BUFFER_DROPPED:  read_value = 32'(buffer_dropped);
      A_CORE_STATE:      read_value = 32'(core_stat.widths_off);
      A_MEM_STATE:       read_value = {7'd0, mem_stat.captured_frames, 4'd0, mem_stat.channel_ready,
                                       2'd0, mem_stat.mode_active, 1'b0, mem_stat.capture_held,
                                       mem_stat.live_wait, mem_stat.link_up};
      A_MEM_COMMITTED:   read_value = mem_stat.frames_committed;
      A_MEM_DROPPED:     read_value = 32'(mem_stat.frames_dropped);
      A_MEM_GAPS:        read_value = 32'(mem_stat.gaps);
      A_MEM_LOSSES:      read_value = 32'(mem_stat.link_losses);
      A_SENSOR_STATE:    read_value = 32'(sensor_stat.aligned);
      A_SENSOR_DECODE:   read_value = 32'(sensor_stat.decode_errors);
      A_SENSOR_TRAINING: read_value = 32'(sensor_stat.training_errors);
      A_SENSOR_ALIGN:    read_value = 32'(sensor_stat.alignments);
      A_SENSOR_FRAMES:   read_value = 32'(sensor_stat.frames_received);
      A_SENSOR_OVERFLOWS: read_value = 32'(sensor_overflows);
      A_ETH_STATE:       read_value = 32'(eth_stat.link_up);
      A_ETH_SENT:        read_value = eth_stat.profiles_sent;
      A_ETH_DROPPED:     read_value = 32'(eth_stat.profiles_dropped);
      default:
        if (trace_selected) begin
          read_value = trace_rdata;
          mapped     = trace_mapped;
          writable   = trace_writable;
        end else begin
          mapped = 1'b0;
        end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step       <= WAIT;
      write      <= 1'b0;
      addr       <= '0;
      wdata      <= '0;
      rsp_valid  <= 1'b0;
      rsp_status <= '0;
      rsp_data   <= '0;
    end else
      case (step)
        WAIT:
          if (req_valid) begin
            write <= req_write;
            addr  <= req_addr;
            wdata <= req_wdata;
            step  <= APPLY;
          end

        APPLY: step <= ANSWER;

        ANSWER: begin
          rsp_valid  <= 1'b1;
          rsp_data   <= read_value;
          rsp_status <= {write ? OP_WRITE : OP_READ, 2'b00, write && mapped && !writable, !mapped};
          step       <= SEND;
        end

        SEND:
          if (rsp_ready) begin
            rsp_valid <= 1'b0;
            step      <= WAIT;
          end

        default: step <= WAIT;
      endcase

  // configuration registers
  logic       apply_write;
  logic [8:0] capture_count;

  // The capture length field is clamped to the ring, 1 to 409 slots, and the bits above it are ignored.
  assign capture_count = (wdata[8:0] == 9'd0) ? 9'd1
                       : (wdata[8:0] > 9'(RING_SLOTS)) ? 9'(RING_SLOTS) : wdata[8:0];

  assign apply_write = step == APPLY && write && writable;

  // The trace sees a write when it is applied and a read when it is answered, because a
  // read of its last data window advances the sample index.
  assign trace_addr  = addr[7:0];
  assign trace_wdata = wdata;
  assign trace_write = apply_write && trace_selected;
  assign trace_read  = step == ANSWER && !write && trace_selected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch        <= '0;
      core_cfg       <= CORE_CFG_RESET;
      profile_format <= 1'b1;
      mem_cfg        <= MEM_CFG_RESET;
      sensor_cfg     <= SENSOR_CFG_RESET;
      eth_cfg        <= ETH_CFG_RESET;
    end else if (apply_write)
      case (addr)
        A_SCRATCH:        scratch <= wdata;
        A_G0_0, A_G0_0 + 16'd1, A_G0_0 + 16'd2, A_G0_0 + 16'd3:
                          core_cfg.g0[addr[1:0]] <= wdata[17:0];
        A_G1_1, A_G1_1 + 16'd1, A_G1_1 + 16'd2:
                          core_cfg.g1[2'(addr - A_G1_1 + 16'd1)] <= wdata[17:0];
        A_G2_1, A_G2_1 + 16'd1, A_G2_1 + 16'd2:
                          core_cfg.g2[2'(addr - A_G2_1 + 16'd1)] <= wdata[17:0];
        A_THRESH:         core_cfg.thresh <= wdata[15:0];
        A_NYMIN:          core_cfg.nymin <= wdata[15:0];
        A_RANK_WEIGHT:    core_cfg.rank_weight <= wdata[7:0];
        A_PROFILE_FORMAT: profile_format <= wdata[0];
        A_MEM_MODE:       mem_cfg.mode <= wdata[1:0];
        A_MEM_CAPTURE:    mem_cfg.capture_count <= capture_count;
        A_MEM_CONTROL:    {mem_cfg.capture_keep, mem_cfg.replay_loop} <= wdata[1:0];
        A_SENSOR_CONTROL: sensor_cfg.rx_enable <= wdata[0];
        A_MAC_SRC_HIGH:   eth_cfg.mac_src[47:32] <= wdata[15:0];
        A_MAC_SRC_LOW:    eth_cfg.mac_src[31:0] <= wdata;
        A_MAC_DST_HIGH:   eth_cfg.mac_dst[47:32] <= wdata[15:0];
        A_MAC_DST_LOW:    eth_cfg.mac_dst[31:0] <= wdata;
        A_IP_SRC:         eth_cfg.ip_src <= wdata;
        A_IP_DST:         eth_cfg.ip_dst <= wdata;
        A_PORTS:          {eth_cfg.port_src, eth_cfg.port_dst} <= wdata;
        A_ETH_CONTROL:    eth_cfg.tx_enable <= wdata[0];
        default: ;
      endcase

endmodule
