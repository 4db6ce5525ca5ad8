// Shared sizes, codes and record formats
package kinabalu_pkg;

  // frame geometry
  localparam int FRAME_COLS     = 2048;
  localparam int FRAME_ROWS     = 128;
  localparam int PIXEL_BITS     = 10;
  localparam int LINK_LANES     = 16;
  localparam int CORE_LANES     = 4;
  localparam int ROW_BITS       = 7;
  localparam int COL_BITS       = 11;

  // sensor-head link, assumed
  localparam int        LINK_SLOTS_PER_ROW  = 144;
  localparam int        LINK_BLANK_SLOTS    = 16;
  localparam logic [9:0] LINK_TRAINING_WORD = 10'h3E0;
  localparam logic [9:0] LINK_ROW_END_WORD  = 10'h0E3;
  localparam logic [9:0] CTRL_BLANK         = 10'h3E0;
  localparam logic [9:0] CTRL_SOF           = 10'h02F;
  localparam logic [9:0] CTRL_SOL           = 10'h057;
  localparam logic [9:0] CTRL_DATA          = 10'h079;
  localparam logic [9:0] CTRL_EOF           = 10'h09B;

  // frame store
  localparam int SDRAM_CHANNELS      = 4;
  localparam int SDRAM_ROW_WORDS     = 512;
  localparam int SDRAM_ROWS_PER_SLOT = 40;
  localparam int RING_SLOTS          = 409;
  localparam int LIVE_RING_SLOTS     = 4;
  localparam int SDRAM_ADDR_BITS     = 23;

  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_LIVE    = 2'd1,
    MODE_CAPTURE = 2'd2,
    MODE_REPLAY  = 2'd3
  } mode_e;

  // frame header, travels beside the pixels from bridge to profile
  typedef struct packed {
    logic [31:0] seq;
    logic [15:0] gaps;
    logic [1:0]  mode;
    logic [8:0]  slot;
    logic [4:0]  flags;          // [0] gap before this frame
  } frame_hdr_t;

  // sensor to mem crossing, one 16-pixel group
  typedef struct packed {
    logic         abort;         // open frame cut off, no pixel data
    logic         sof;
    logic         eol;
    logic         eof;
    logic [159:0] pixels;        // pixel k at [10k+9:10k]
  } sensor_group_t;

  // mem to core crossing, one 4-pixel group
  typedef struct packed {
    frame_hdr_t  hdr;            // meaningful with sof
    logic        sof;
    logic        eof;
    logic        flush;          // with eof: no committed frame follows
    logic [39:0] pixels;         // pixel j at [10j+9:10j]
  } core_group_t;

  // core number formats
  localparam int COEF_BITS  = 18;  // LSB 2^-16
  localparam int VERT_BITS  = 16;  // LSB 2^-4
  localparam int DERIV_BITS = 18;  // LSB 2^-4
  localparam int NY_BITS    = 17;  // LSB 2^-15
  localparam int CORDIC_ITERATIONS = 12;
  localparam int CORDIC_WIDTH      = 24;
  localparam logic [16:0] CORDIC_KINV = 17'd39797;
  localparam logic [15:0] CORDIC_UNIT = 16'd19898;

  // peak list entry
  typedef struct packed {
    logic [6:0]          row;
    logic [15:0]         strength;   // -r_nn, LSB 2^-4
    logic signed [17:0]  rn;         // LSB 2^-4
    logic signed [17:0]  pn;         // r_nn n_y, LSB 2^-4
    logic [7:0]          width;      // FWHM, LSB 1/16 px, 0 not measured
  } peak_entry_t;

  // line width unit
  localparam int          WIDTH_EDGE_ROWS   = 4;       // rows 0..3 and ROWS-4.. get 0
  localparam logic [18:0] WIDTH_FALLOFF_MIN = 19'd64;  // lam LSBs
  localparam logic [7:0]  WIDTH_MISFIT_TOL  = 8'd24;   // share of the fall-off, LSB 2^-8

  localparam logic [15:0] POSITION_EMPTY = 16'h8000;

  // core configuration, reset values for sigma 1.0
  typedef struct packed {
    logic [3:0][17:0] g0;            // taps 0..3
    logic [3:1][17:0] g1;            // taps 1..3
    logic [3:1][17:0] g2;            // taps 1..3, centre derived
    logic [15:0]      thresh;        // r_nn <= -thresh, LSB 2^-4
    logic [15:0]      nymin;         // |n_y| >= nymin, LSB 2^-15
    logic [7:0]       rank_weight;   // score per pixel of distance, LSB 2^-4
  } core_cfg_t;

  localparam core_cfg_t CORE_CFG_RESET = '{
    g0:          {18'd291, 18'd3539, 18'd15862, 18'd26152},
    g1:          {18'd875, 18'd7108, 18'd15927},
    g2:          {18'd2403, 18'd10977, 18'd0},
    thresh:      16'd80,
    nymin:       16'h2000,
    rank_weight: 8'd192
  };

  // mem domain configuration and status
  typedef struct packed {
    logic [1:0] mode;
    logic [8:0] capture_count;       // 1..409
    logic       replay_loop;
    logic       capture_keep;        // held capture is protected while set
  } mem_cfg_t;

  localparam mem_cfg_t MEM_CFG_RESET = '{mode: 2'd0, capture_count: 9'd409,
                                         replay_loop: 1'b0, capture_keep: 1'b1};

  typedef struct packed {
    logic        link_up;
    logic        live_wait;          // live writing waits for a held capture
    logic        capture_held;
    logic [8:0]  captured_frames;
    logic [15:0] gaps;
    logic [31:0] frames_committed;
    logic [15:0] frames_dropped;
    logic [15:0] link_losses;
    logic [3:0]  channel_ready;
    logic [1:0]  mode_active;
  } mem_stat_t;

  // sensor domain configuration and status
  typedef struct packed {
    logic rx_enable;
  } sensor_cfg_t;

  localparam sensor_cfg_t SENSOR_CFG_RESET = '{rx_enable: 1'b1};

  typedef struct packed {
    logic        aligned;
    logic [15:0] decode_errors;
    logic [15:0] training_errors;
    logic [15:0] alignments;
    logic [15:0] frames_received;
  } sensor_stat_t;

  // eth domain configuration and status
  typedef struct packed {
    logic [47:0] mac_src;
    logic [47:0] mac_dst;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [15:0] port_src;
    logic [15:0] port_dst;
    logic        tx_enable;
  } eth_cfg_t;

  localparam eth_cfg_t ETH_CFG_RESET = '{
    mac_src:  48'h02_4B_50_00_00_01,
    mac_dst:  48'hFF_FF_FF_FF_FF_FF,
    ip_src:   32'hC0_A8_01_0A,
    ip_dst:   32'hC0_A8_01_01,
    port_src: 16'd5005,
    port_dst: 16'd5005,
    tx_enable: 1'b1
  };

  typedef struct packed {
    logic        link_up;            // PHY in-band status, gigabit full duplex
    logic [31:0] profiles_sent;
    logic [15:0] profiles_dropped;
  } eth_stat_t;

  // core domain status
  typedef struct packed {
    logic [31:0] frames_in;
    logic [15:0] frames_aborted;
    logic [31:0] profiles_out;
    logic [15:0] profiles_dropped;
    logic        widths_off;         // a kernel differs from its reset value
  } core_stat_t;

  // profile datagram
  localparam logic [15:0] DGRAM_MAGIC   = 16'h4B50;
  localparam logic [7:0]  DGRAM_VERSION        = 8'd1;  // positions only
  localparam logic [7:0]  DGRAM_VERSION_WIDTHS = 8'd2;  // positions, then widths
  localparam int DGRAM_COLUMNS       = 128;
  localparam int DGRAM_WIDTH_COLUMNS = 256;
  localparam int DGRAM_HEADER_BYTES  = 16;
  localparam int DGRAM_PAYLOAD_BYTES = DGRAM_HEADER_BYTES + DGRAM_COLUMNS * 8;

endpackage
