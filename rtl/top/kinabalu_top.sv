// Line-extraction prototype: sensor link in, four SDRAM channels, core, UDP profiles out
//
// Six clock domains meet here. Each has its own reset, asserted asynchronously and
// released on its own clock. A domain whose far clock goes away is held in reset by a
// monitor on the reference clock (the sensor link monitor runs on mem_clk), and every FIFO
// between two domains carries the two-sided reset.
module kinabalu_top
  import kinabalu_pkg::*;
#(
  parameter int COLS         = FRAME_COLS,
  parameter int ROWS         = FRAME_ROWS,
  parameter int POR_CYCLES   = 65535,
  parameter int SDRAM_INIT_CYCLES = 26_700,  // 200 us power-up wait
  parameter int SDCLK_COARSE = 1,          // mem_sdclk at 112.5 degrees, from the SDRAM budget
  parameter int SDCLK_FINE   = 2
) (
  input  logic        clk_ref_25,
  input  logic        rst_button_n,
  output logic [3:0]  led,

  // sensor head, LVDS P sides
  input  logic        sensor_clk,
  input  logic        sensor_frame,
  input  logic [15:0] sensor_data,

  // SDRAM channels
  output logic        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,
  output logic        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,
  output logic        sdram_c_clk, sdram_c_cke, sdram_c_cs_n, sdram_c_ras_n, sdram_c_cas_n, sdram_c_we_n,
  output logic [1:0]  sdram_c_ba,
  output logic [11:0] sdram_c_addr,
  output logic [3:0]  sdram_c_dqm,
  inout  wire  [31:0] sdram_c_dq,
  output logic        sdram_d_clk, sdram_d_cke, sdram_d_cs_n, sdram_d_ras_n, sdram_d_cas_n, sdram_d_we_n,
  output logic [1:0]  sdram_d_ba,
  output logic [11:0] sdram_d_addr,
  output logic [3:0]  sdram_d_dqm,
  inout  wire  [31:0] sdram_d_dq,

  // RGMII
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_phy_rst_n,

  // USB FIFO
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // ---------------------------------------------------------------- clocks
  logic mem_clk, mem_sdclk, mem_locked;
  logic core_clk, core_locked;
  logic eth_clk, eth_txc_clk, eth_locked;
  logic sensor_sclk, eth_rx_clk, host_clk;

  pll_set #(.SDCLK_COARSE(SDCLK_COARSE), .SDCLK_FINE(SDCLK_FINE)) plls (
    .clk_ref_25, .mem_clk, .mem_sdclk, .mem_locked, .core_clk, .core_locked,
    .eth_clk, .eth_txc_clk, .eth_locked
  );

  assign host_clk = usb_clk;

  // ---------------------------------------------------------------- resets
  // Tests raise one of these to reset a single domain in mid-traffic
  logic sensor_reset_request = 1'b0;
  logic mem_reset_request    = 1'b0;
  logic core_reset_request   = 1'b0;
  logic eth_reset_request    = 1'b0;
  logic host_reset_request   = 1'b0;

  logic button_n, por_done;
  /* verilator lint_off PROCASSINIT */  // starts from its configured value, no reset exists yet
  logic [$clog2(POR_CYCLES + 1)-1:0] por_count = '0;
  /* verilator lint_on PROCASSINIT */

  sync_bits #(.WIDTH(1)) button_sync (
    .clk(clk_ref_25), .rst_n(1'b1), .d(rst_button_n), .q(button_n)
  );

  // power-on delay; no reset, the counter starts from its initial value
  always_ff @(posedge clk_ref_25)
    if (!button_n)
      por_count <= '0;
    else if (!por_done)
      por_count <= por_count + 1'b1;

  assign por_done = (por_count == $bits(por_count)'(POR_CYCLES));

  // The PHY reset pin leaves from a flop, because the counter compare can glitch while it counts.
  /* verilator lint_off PROCASSINIT */  // starts in reset from the configuration
  logic phy_release = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ref_25)
    phy_release <= por_done;

  logic sensor_hold, host_alive, eth_rx_alive;
  logic sensor_rst_n, mem_rst_n, core_rst_n, eth_rst_n, host_rst_n, eth_rx_rst_n;

  // The domain resets start from this register rather than from the counter decode, so each
  // crossing into a reset bridge leaves one flop and passes one LUT.
  logic ref_rst_n;

  reset_sync ref_reset (
    .clk(clk_ref_25), .rst_in_n(por_done && button_n), .rst_out_n(ref_rst_n)
  );

  reset_sync mem_reset (
    .clk(mem_clk), .rst_in_n(ref_rst_n && mem_locked && !mem_reset_request), .rst_out_n(mem_rst_n)
  );
  reset_sync core_reset (
    .clk(core_clk), .rst_in_n(ref_rst_n && core_locked && !core_reset_request), .rst_out_n(core_rst_n)
  );
  reset_sync eth_reset (
    .clk(eth_clk), .rst_in_n(ref_rst_n && eth_locked && !eth_reset_request), .rst_out_n(eth_rst_n)
  );
  reset_sync sensor_reset (
    .clk(sensor_sclk), .rst_in_n(ref_rst_n && !sensor_hold && !sensor_reset_request), .rst_out_n(sensor_rst_n)
  );
  reset_sync host_reset (
    .clk(host_clk), .rst_in_n(ref_rst_n && host_alive && !host_reset_request), .rst_out_n(host_rst_n)
  );
  reset_sync eth_rx_reset (
    .clk(eth_rx_clk), .rst_in_n(ref_rst_n && eth_rx_alive), .rst_out_n(eth_rx_rst_n)
  );

  // Far-clock monitors run on the reference clock, so a mem reset leaves the host and PHY
  // receive domains alone. The PHY receive toggle holds each level for 3.2 us at 2.5 MHz, so
  // its monitor waits 4 us (100 cycles) where the host monitor waits 2 us (50 cycles).
  logic host_toggle, eth_rx_toggle;

  clock_toggle #(.DIVIDE_LOG2(4)) host_toggler (.clk(host_clk), .toggle(host_toggle));

  clock_monitor #(.TIMEOUT(50)) host_monitor (
    .clk(clk_ref_25), .rst_n(ref_rst_n), .toggle(host_toggle), .alive(host_alive)
  );
  clock_monitor #(.TIMEOUT(100)) eth_rx_monitor (
    .clk(clk_ref_25), .rst_n(ref_rst_n), .toggle(eth_rx_toggle), .alive(eth_rx_alive)
  );

  // ---------------------------------------------------------------- configuration and status
  core_cfg_t    core_cfg;
  logic         profile_format;
  mem_cfg_t     mem_cfg;
  sensor_cfg_t  sensor_cfg;
  eth_cfg_t     eth_cfg;
  core_stat_t   core_stat;
  mem_stat_t    mem_stat;
  sensor_stat_t sensor_stat;
  eth_stat_t    eth_stat;

  // ---------------------------------------------------------------- sensor link
  logic          sensor_group_valid;
  sensor_group_t sensor_group;
  logic          sensor_clk_toggle, link_ok, link_fault;
  logic          link_up, link_loss;
  logic          eclk_stop, phy_reset, phy_ready, phy_restart;
  logic          sensor_stat_rst_n;

  sensor_phy_start phy_start (
    .clk(clk_ref_25), .rst_n(ref_rst_n), .restart(phy_restart),
    .eclk_stop, .phy_reset, .ready(phy_ready)
  );

  // statistics keep counting across link losses and sensor resets
  reset_sync sensor_stat_reset (
    .clk(sensor_sclk), .rst_in_n(ref_rst_n), .rst_out_n(sensor_stat_rst_n)
  );

  sensor_rx #(.COLS(COLS), .ROWS(ROWS)) sensor (
    .sensor_clk_pad(sensor_clk), .sensor_frame_pad(sensor_frame), .sensor_data_pad(sensor_data),
    .eclk_stop, .phy_reset, .stat_rst_n(sensor_stat_rst_n), .rst_n(sensor_rst_n), .cfg(sensor_cfg),
    .sensor_clk(sensor_sclk), .clk_toggle(sensor_clk_toggle),
    .grp_valid(sensor_group_valid), .grp_data(sensor_group),
    .link_ok, .link_fault, .stat(sensor_stat)
  );

  link_monitor sensor_monitor (
    .clk(mem_clk), .rst_n(mem_rst_n), .clk_toggle(sensor_clk_toggle),
    .link_ok, .link_fault, .phy_ready, .phy_restart,
    .sensor_hold, .link_up, .link_loss, .losses()
  );

  // sensor to mem, a frame that loses a group to a full FIFO is cut off and counted
  logic          sensor_fifo_valid, sensor_fifo_ready, sensor_fifo_in_reset;
  sensor_group_t sensor_fifo_in;
  logic [15:0]   sensor_overflows;
  logic          bridge_in_valid, bridge_in_ready;
  sensor_group_t bridge_in;

  sensor_fifo_guard sensor_guard (
    .clk(sensor_sclk), .rst_n(sensor_rst_n), .stat_rst_n(sensor_stat_rst_n),
    .in_valid(sensor_group_valid), .in_data(sensor_group),
    .fifo_ready(sensor_fifo_ready), .fifo_in_reset(sensor_fifo_in_reset),
    .fifo_valid(sensor_fifo_valid), .fifo_data(sensor_fifo_in), .overflows(sensor_overflows)
  );

  async_fifo #(.WIDTH($bits(sensor_group_t)), .DEPTH_LOG2(6)) sensor_fifo (
    .wr_clk(sensor_sclk), .wr_rst_n(sensor_rst_n), .wr_valid(sensor_fifo_valid), .wr_ready(sensor_fifo_ready),
    .wr_data(sensor_fifo_in), .wr_in_reset(sensor_fifo_in_reset),
    .rd_clk(mem_clk), .rd_rst_n(mem_rst_n && !sensor_hold), .rd_valid(bridge_in_valid),
    .rd_ready(bridge_in_ready), .rd_data(bridge_in), .rd_in_reset(), .rd_level()
  );

  // ---------------------------------------------------------------- frame store
  logic [3:0]        ch_cmd_valid, ch_cmd_ready, ch_cmd_write;
  logic [3:0][22:0]  ch_cmd_addr;
  logic [3:0][9:0]   ch_cmd_len;
  logic [3:0]        ch_wdata_valid, ch_wdata_ready, ch_rdata_valid, ch_rdata_ready, ch_wack, ch_ready;
  logic [3:0][31:0]  ch_wdata, ch_rdata;

  logic        core_fifo_valid, core_fifo_ready, core_fifo_wr_in_reset;
  core_group_t core_fifo_in;

  frame_bridge #(.COLS(COLS), .ROWS(ROWS)) bridge (
    .clk(mem_clk), .rst_n(mem_rst_n), .cfg(mem_cfg), .link_up, .link_loss,
    .in_valid(bridge_in_valid), .in_data(bridge_in), .in_ready(bridge_in_ready),
    .out_ready(core_fifo_ready), .out_in_reset(core_fifo_wr_in_reset),
    .out_valid(core_fifo_valid), .out_data(core_fifo_in),
    .ch_cmd_ready, .ch_wdata_ready, .ch_rdata_valid, .ch_rdata, .ch_wack, .ch_ready,
    .ch_cmd_valid, .ch_cmd_write, .ch_cmd_addr, .ch_cmd_len, .ch_wdata_valid, .ch_wdata,
    .ch_rdata_ready, .stat(mem_stat)
  );

  sdram_port #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) channel_a (
    .clk(mem_clk), .sdclk(mem_sdclk), .rst_n(mem_rst_n),
    .cmd_valid(ch_cmd_valid[0]), .cmd_write(ch_cmd_write[0]), .cmd_addr(ch_cmd_addr[0]), .cmd_len(ch_cmd_len[0]),
    .wdata_valid(ch_wdata_valid[0]), .wdata(ch_wdata[0]), .rdata_ready(ch_rdata_ready[0]),
    .cmd_ready(ch_cmd_ready[0]), .wdata_ready(ch_wdata_ready[0]), .rdata_valid(ch_rdata_valid[0]),
    .rdata(ch_rdata[0]), .wack(ch_wack[0]), .ready(ch_ready[0]),
    .sdram_clk(sdram_a_clk), .sdram_cke(sdram_a_cke), .sdram_cs_n(sdram_a_cs_n), .sdram_ras_n(sdram_a_ras_n),
    .sdram_cas_n(sdram_a_cas_n), .sdram_we_n(sdram_a_we_n), .sdram_ba(sdram_a_ba), .sdram_addr(sdram_a_addr),
    .sdram_dqm(sdram_a_dqm), .sdram_dq(sdram_a_dq)
  );

  sdram_port #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) channel_b (
    .clk(mem_clk), .sdclk(mem_sdclk), .rst_n(mem_rst_n),
    .cmd_valid(ch_cmd_valid[1]), .cmd_write(ch_cmd_write[1]), .cmd_addr(ch_cmd_addr[1]), .cmd_len(ch_cmd_len[1]),
    .wdata_valid(ch_wdata_valid[1]), .wdata(ch_wdata[1]), .rdata_ready(ch_rdata_ready[1]),
    .cmd_ready(ch_cmd_ready[1]), .wdata_ready(ch_wdata_ready[1]), .rdata_valid(ch_rdata_valid[1]),
    .rdata(ch_rdata[1]), .wack(ch_wack[1]), .ready(ch_ready[1]),
    .sdram_clk(sdram_b_clk), .sdram_cke(sdram_b_cke), .sdram_cs_n(sdram_b_cs_n), .sdram_ras_n(sdram_b_ras_n),
    .sdram_cas_n(sdram_b_cas_n), .sdram_we_n(sdram_b_we_n), .sdram_ba(sdram_b_ba), .sdram_addr(sdram_b_addr),
    .sdram_dqm(sdram_b_dqm), .sdram_dq(sdram_b_dq)
  );

  sdram_port #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) channel_c (
    .clk(mem_clk), .sdclk(mem_sdclk), .rst_n(mem_rst_n),
    .cmd_valid(ch_cmd_valid[2]), .cmd_write(ch_cmd_write[2]), .cmd_addr(ch_cmd_addr[2]), .cmd_len(ch_cmd_len[2]),
    .wdata_valid(ch_wdata_valid[2]), .wdata(ch_wdata[2]), .rdata_ready(ch_rdata_ready[2]),
    .cmd_ready(ch_cmd_ready[2]), .wdata_ready(ch_wdata_ready[2]), .rdata_valid(ch_rdata_valid[2]),
    .rdata(ch_rdata[2]), .wack(ch_wack[2]), .ready(ch_ready[2]),
    .sdram_clk(sdram_c_clk), .sdram_cke(sdram_c_cke), .sdram_cs_n(sdram_c_cs_n), .sdram_ras_n(sdram_c_ras_n),
    .sdram_cas_n(sdram_c_cas_n), .sdram_we_n(sdram_c_we_n), .sdram_ba(sdram_c_ba), .sdram_addr(sdram_c_addr),
    .sdram_dqm(sdram_c_dqm), .sdram_dq(sdram_c_dq)
  );

  sdram_port #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) channel_d (
    .clk(mem_clk), .sdclk(mem_sdclk), .rst_n(mem_rst_n),
    .cmd_valid(ch_cmd_valid[3]), .cmd_write(ch_cmd_write[3]), .cmd_addr(ch_cmd_addr[3]), .cmd_len(ch_cmd_len[3]),
    .wdata_valid(ch_wdata_valid[3]), .wdata(ch_wdata[3]), .rdata_ready(ch_rdata_ready[3]),
    .cmd_ready(ch_cmd_ready[3]), .wdata_ready(ch_wdata_ready[3]), .rdata_valid(ch_rdata_valid[3]),
    .rdata(ch_rdata[3]), .wack(ch_wack[3]), .ready(ch_ready[3]),
    .sdram_clk(sdram_d_clk), .sdram_cke(sdram_d_cke), .sdram_cs_n(sdram_d_cs_n), .sdram_ras_n(sdram_d_ras_n),
    .sdram_cas_n(sdram_d_cas_n), .sdram_we_n(sdram_d_we_n), .sdram_ba(sdram_d_ba), .sdram_addr(sdram_d_addr),
    .sdram_dqm(sdram_d_dqm), .sdram_dq(sdram_d_dq)
  );

  // mem to core
  logic        core_in_valid, core_in_ready, core_in_reset;
  core_group_t core_in;

  async_fifo #(.WIDTH($bits(core_group_t)), .DEPTH_LOG2(9)) core_fifo (
    .wr_clk(mem_clk), .wr_rst_n(mem_rst_n), .wr_valid(core_fifo_valid), .wr_ready(core_fifo_ready),
    .wr_data(core_fifo_in), .wr_in_reset(core_fifo_wr_in_reset),
    .rd_clk(core_clk), .rd_rst_n(core_rst_n), .rd_valid(core_in_valid), .rd_ready(core_in_ready),
    .rd_data(core_in), .rd_in_reset(core_in_reset), .rd_level()
  );

  // ---------------------------------------------------------------- core
  logic             prof_valid, prof_first, prof_last;
  logic [10:0]      prof_column;
  logic [3:0][15:0] prof_positions;
  frame_hdr_t       prof_hdr;
  logic [15:0]      profiles_dropped;

  logic             h_valid, h_first, h_last, h_abort, frame_dropped;
  logic [6:0]       h_row;
  logic [8:0]       h_group;
  /* verilator lint_off UNUSEDSIGNAL */  // the trace takes lane 0 only
  logic [3:0][17:0] h_rn, h_lam;
  logic [3:0][16:0] h_ny;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       candidate;
  logic [3:0][7:0]  prof_widths;
  logic             prof_format;

  line_core #(.COLS(COLS), .ROWS(ROWS)) core (
    .clk(core_clk), .rst_n(core_rst_n), .test_enable(1'b0), .cfg(core_cfg), .profile_format,
    .in_valid(core_in_valid), .in_data(core_in), .in_reset(core_in_reset), .in_ready(core_in_ready),
    .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format, .prof_first, .prof_last,
    .prof_hdr, .stat(core_stat),
    .h_valid, .h_row, .h_group, .h_first, .h_last, .h_abort, .h_rn, .h_lam, .h_ny, .candidate, .frame_dropped
  );

  // ---------------------------------------------------------------- trace
  logic [255:0] trace_probe;
  logic [7:0]   trace_events;
  logic [7:0]   trace_addr;
  logic         trace_write, trace_read, trace_mapped, trace_writable;
  logic [31:0]  trace_wdata, trace_rdata;

  assign trace_probe = {
    prof_widths, prof_positions, 3'd0,
    h_ny[0], h_lam[0], h_rn[0], core_in.pixels,
    core_stat.frames_in[15:0], 1'b0, prof_column, h_group, h_row, candidate, 2'd0,
    frame_dropped, prof_last, prof_first, prof_valid, h_abort, h_last, h_first, h_valid,
    core_in_reset, core_in.flush, core_in.eof, core_in.sof, core_in_ready, core_in_valid
  };

  assign trace_events = {
    |candidate, h_valid && h_first, frame_dropped, prof_valid && prof_last, prof_valid && prof_first,
    core_in_reset, h_abort, core_in_valid && core_in_ready && core_in.sof
  };

  trace core_trace (
    .clk(core_clk), .rst_n(core_rst_n), .probe(trace_probe), .events(trace_events),
    .reg_addr(trace_addr), .reg_write(trace_write), .reg_wdata(trace_wdata), .reg_read(trace_read),
    .reg_rdata(trace_rdata), .reg_mapped(trace_mapped), .reg_writable(trace_writable)
  );

  // ---------------------------------------------------------------- profile output
  logic rx_link_good, rx_link_good_eth;

  eth_rx_status eth_receive (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .rst_n(eth_rx_rst_n),
    .rx_clk(eth_rx_clk), .clk_toggle(eth_rx_toggle), .link_good(rx_link_good)
  );

  sync_bits #(.WIDTH(1)) rx_link_sync (
    .clk(eth_clk), .rst_n(eth_rst_n), .d(rx_link_good && eth_rx_alive), .q(rx_link_good_eth)
  );

  profile_tx #(.COLS(COLS)) profile_out (
    .core_clk, .core_rst_n, .prof_valid, .prof_column, .prof_positions, .prof_widths, .prof_format,
    .prof_first, .prof_last, .prof_hdr, .core_dropped(profiles_dropped),
    .eth_clk, .eth_txc_clk, .eth_rst_n, .cfg(eth_cfg), .rx_link_ok(rx_link_good_eth),
    .eth_txc, .eth_tx_ctl, .eth_txd, .stat(eth_stat)
  );

  // MDIO is not driven: the PHY strap defaults give gigabit full duplex
  assign eth_mdc = 1'b0;

  BB mdio_pad (.I(1'b0), .T(1'b1), .O(), .B(eth_mdio));
  assign eth_phy_rst_n = phy_release;

  // ---------------------------------------------------------------- host access
  logic [7:0]  usb_data_out;
  logic [7:0]  usb_data_off;
  logic        host_alive_core;
  logic        req_valid, req_ready, req_write, rsp_valid, rsp_ready;
  logic [15:0] req_addr, host_timeouts, host_discards;
  logic [31:0] req_wdata, rsp_data;
  logic [7:0]  rsp_status;

  logic [7:0] usb_data_in;

  // explicit pad buffers, since the front end does not infer tristates
  for (genvar i = 0; i < 8; i++) begin : usb_pad
    BB buffer (.I(usb_data_out[i]), .T(usb_data_off[i]), .O(usb_data_in[i]), .B(usb_data[i]));
  end

  sync_bits #(.WIDTH(1)) host_alive_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(host_alive), .q(host_alive_core)
  );

  // the core side of the request FIFOs stays in reset while the USB clock is absent
  host_bridge host (
    .clk(host_clk), .rst_n(host_rst_n),
    .usb_data_in, .usb_data_out, .usb_data_off, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n, .clk_toggle(),
    .core_clk, .core_rst_n(core_rst_n && host_alive_core),
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_data,
    .cmd_timeouts(host_timeouts), .cmd_discards(host_discards)
  );

  mem_cfg_t     mem_cfg_core;
  sensor_cfg_t  sensor_cfg_core;
  eth_cfg_t     eth_cfg_core;
  mem_stat_t    mem_stat_core;
  sensor_stat_t sensor_stat_core, sensor_stat_view;
  eth_stat_t    eth_stat_core;
  logic         mem_cfg_current, sensor_cfg_current, eth_cfg_current;
  logic [15:0]  sensor_overflows_core;
  logic         link_up_core;

  // SENSOR_STATE[0] follows the link monitor, which runs while the sensor clock is gone
  sync_bits #(.WIDTH(1)) link_up_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(link_up), .q(link_up_core)
  );

  always_comb begin
    sensor_stat_view         = sensor_stat_core;
    sensor_stat_view.aligned = link_up_core;
  end

  regfile registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata,
    .rsp_valid, .rsp_ready, .rsp_status, .rsp_data,
    .core_cfg, .profile_format, .mem_cfg(mem_cfg_core), .sensor_cfg(sensor_cfg_core), .eth_cfg(eth_cfg_core),
    .mem_cfg_current, .sensor_cfg_current, .eth_cfg_current,
    .core_stat, .buffer_dropped(profiles_dropped),
    .mem_stat(mem_stat_core), .sensor_stat(sensor_stat_view), .eth_stat(eth_stat_core),
    .sensor_overflows(sensor_overflows_core), .host_timeouts, .host_discards,
    .trace_addr, .trace_write, .trace_wdata, .trace_read, .trace_rdata, .trace_mapped, .trace_writable
  );

  domain_link #(
    .CFG_WIDTH($bits(mem_cfg_t)), .CFG_RESET(MEM_CFG_RESET), .STAT_WIDTH($bits(mem_stat_t))
  ) mem_link (
    .core_clk, .core_rst_n, .core_cfg(mem_cfg_core), .core_current(mem_cfg_current),
    .core_stat(mem_stat_core), .clk(mem_clk), .rst_n(mem_rst_n), .cfg(mem_cfg), .stat(mem_stat)
  );

  domain_link #(
    .CFG_WIDTH($bits(sensor_cfg_t)), .CFG_RESET(SENSOR_CFG_RESET), .STAT_WIDTH($bits(sensor_stat_t) + 16)
  ) sensor_link (
    .core_clk, .core_rst_n, .core_cfg(sensor_cfg_core), .core_current(sensor_cfg_current),
    .core_stat({sensor_overflows_core, sensor_stat_core}), .clk(sensor_sclk), .rst_n(sensor_rst_n),
    .cfg(sensor_cfg), .stat({sensor_overflows, sensor_stat})
  );

  domain_link #(
    .CFG_WIDTH($bits(eth_cfg_t)), .CFG_RESET(ETH_CFG_RESET), .STAT_WIDTH($bits(eth_stat_t))
  ) eth_link (
    .core_clk, .core_rst_n, .core_cfg(eth_cfg_core), .core_current(eth_cfg_current),
    .core_stat(eth_stat_core), .clk(eth_clk), .rst_n(eth_rst_n), .cfg(eth_cfg), .stat(eth_stat)
  );

  // ---------------------------------------------------------------- board
  logic [24:0] heartbeat;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      heartbeat <= '0;
    else
      heartbeat <= heartbeat + 1'b1;

  assign led = {heartbeat[24], rx_link_good_eth, link_up, mem_stat.live_wait};

endmodule
