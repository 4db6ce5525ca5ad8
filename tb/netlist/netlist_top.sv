// kinabalu_top for the netlist run: the synthesized netlist behind the RTL top's ports
//
// The top-level testbench names about a hundred signals inside the design. Flattening keeps
// few of those names, and some it keeps sit on undriven nets, so only the ones behind the core
// input and frame store checks are taken from the netlist (tb/netlist/check_probes.py checks
// that each is driven). Every other name is a tied-off stand-in, so the tests that force or
// read those cannot run on the netlist.
module kinabalu_top
  import kinabalu_pkg::*;
#(
  parameter int COLS         = FRAME_COLS,
  parameter int ROWS         = FRAME_ROWS,
  parameter int POR_CYCLES   = 65535,
  parameter int SDRAM_INIT_CYCLES = 26_700,
  parameter int SDCLK_COARSE = 1,
  parameter int SDCLK_FINE   = 2
) (
  input  logic        clk_ref_25,
  input  logic        rst_button_n,
  output logic [3:0]  led,

  input  logic        sensor_clk,
  input  logic        sensor_frame,
  input  logic [15:0] sensor_data,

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

  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_phy_rst_n,

  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // The netlist holds the parameters it was synthesized with, so the testbench must ask for those
  initial
    if (COLS != `NETLIST_COLS || ROWS != `NETLIST_ROWS || POR_CYCLES != `NETLIST_POR_CYCLES
        || SDRAM_INIT_CYCLES != `NETLIST_SDRAM_INIT_CYCLES || SDCLK_COARSE != 1 || SDCLK_FINE != 2)
      $fatal(1, "netlist top: the netlist was synthesized with COLS %0d, ROWS %0d, POR_CYCLES %0d, SDRAM_INIT_CYCLES %0d",
             `NETLIST_COLS, `NETLIST_ROWS, `NETLIST_POR_CYCLES, `NETLIST_SDRAM_INIT_CYCLES);

  kinabalu_top_netlist netlist (.*);

  // ---------------------------------------------------------------- taken from the netlist
  logic        core_clk, mem_clk;
  logic        core_in_valid, core_in_ready;
  core_group_t core_in;

  assign core_clk      = netlist.core_clk;
  assign mem_clk       = netlist.mem_clk;
  assign core_in_valid = netlist.core_in_valid;
  assign core_in_ready = netlist.core_in_ready;

  // Only the fields the core input check reads are taken, because the netlist leaves header
  // bits the core never uses without a driver
  assign core_in = '{hdr: '{seq: netlist.core_in[106:75], default: '0}, sof: netlist.core_in[42],
                     eof: netlist.core_in[41], flush: netlist.core_in[40], pixels: netlist.core_in[39:0]};

  initial begin
    core_group_t layout = '0;
    layout.hdr.seq = '1;
    layout.sof     = 1'b1;
    layout.flush   = 1'b1;
    layout.pixels  = '1;
    if ($bits(core_group_t) != 107 || layout != {32'hFFFF_FFFF, 32'd0, 3'b101, 40'hFF_FFFF_FFFF})
      $fatal(1, "netlist top: core_group_t no longer has the layout the core_in slices assume");
  end

  // The mem reset's name is left on an undriven net, so the frame store check sees the domain
  // out of reset throughout. The commit it watches is low while the domain is in reset.
  logic mem_rst_n = 1'b1;

  netlist_bridge_view bridge (.commit(netlist.\bridge.commit ), .pending_slot(netlist.\bridge.pending_slot ));

  // ---------------------------------------------------------------- stand-ins
  logic sensor_sclk = 1'b0, eth_clk = 1'b0, eth_rx_clk = 1'b0, host_clk = 1'b0;
  logic sensor_rst_n = 1'b0, core_rst_n = 1'b0, eth_rst_n = 1'b0, host_rst_n = 1'b0, eth_rx_rst_n = 1'b0;
  logic sensor_reset_request = 1'b0, mem_reset_request = 1'b0, core_reset_request = 1'b0;
  logic eth_reset_request = 1'b0, host_reset_request = 1'b0;

  mem_cfg_t    mem_cfg = '0;
  sensor_cfg_t sensor_cfg = '0;
  eth_cfg_t    eth_cfg = '0;
  mem_stat_t   mem_stat = '0;
  core_stat_t  core_stat = '0;

  logic             link_up = 1'b0, rx_link_good = 1'b0;
  logic             sensor_group_valid = 1'b0;
  sensor_group_t    sensor_group = '0;
  logic             bridge_in_valid = 1'b0, bridge_in_ready = 1'b0;
  sensor_group_t    bridge_in = '0;
  logic [3:0]       ch_cmd_valid = '0, ch_cmd_ready = '0, ch_cmd_write = '0;
  logic [3:0][22:0] ch_cmd_addr = '0;
  logic [3:0][9:0]  ch_cmd_len = '0;
  logic             core_fifo_valid = 1'b0, core_fifo_ready = 1'b0;
  core_group_t      core_fifo_in = '0;
  logic             core_in_reset = 1'b0;

  logic             prof_valid = 1'b0, prof_first = 1'b0, prof_last = 1'b0;
  logic [10:0]      prof_column = '0;
  logic [3:0][15:0] prof_positions = '0;
  logic [3:0][7:0]  prof_widths = '0;
  logic             prof_format = 1'b0;
  logic [255:0]     trace_probe = '0;
  logic [15:0]      profiles_dropped = '0;
  logic             h_valid = 1'b0, h_first = 1'b0, h_last = 1'b0, h_abort = 1'b0, frame_dropped = 1'b0;
  logic [6:0]       h_row = '0;
  logic [8:0]       h_group = '0;
  logic [3:0][17:0] h_rn = '0, h_lam = '0;
  logic [3:0][16:0] h_ny = '0;
  logic [3:0]       candidate = '0;

  netlist_fifo_view sensor_fifo ();
  netlist_fifo_view core_fifo ();
  netlist_eth_receive_view eth_receive ();
  netlist_profile_tx_view profile_out ();

endmodule

// Stand-ins for the signals the testbench names below the top
module netlist_bridge_view
  import kinabalu_pkg::*;
(
  input logic       commit,
  input logic [8:0] pending_slot
);
  logic            cfg_moved = 1'b0, decide = 1'b0, link_up = 1'b0, pending_valid = 1'b0;
  logic            sof_seen = 1'b0, take = 1'b0, take_q = 1'b0;
  mem_cfg_t        cfg_q = '0;
  logic [1:0]      frame_mode = '0, pending_mode = '0, prep_mode = '0, held_count = '0, live_phase = '0;
  logic [1:0]      reader_mode = '0;
  logic [52:0]     pending_meta = '0;
  logic [2:0]      decide_step = '0, live_count_queued = '0, writer_state = '0;
  logic [8:0]      captured = '0, replay_next = '0, take_slot_q = '0, writer_slot = '0;
  logic [3:0][8:0] live_queue = '0;
  logic [31:0]     seq = '0, frame_seq = '0;

  netlist_reader_view reader ();
endmodule

module netlist_reader_view;
  logic [1:0]      frame_valid = '0;
  logic [1:0][8:0] frame_slot = '0;
endmodule

module netlist_fifo_view;
  logic mem_rd_en = 1'b0, wr_ready = 1'b0, wr_full = 1'b0;
endmodule

module netlist_eth_receive_view;
  logic between_frames = 1'b0, status_good = 1'b0;
endmodule

module netlist_profile_tx_view;
  netlist_stream_view stream ();
endmodule

module netlist_stream_view;
  logic tx_en = 1'b0;
  netlist_buffer_view buffer ();
endmodule

module netlist_buffer_view;
  logic ready = 1'b0, start_ok = 1'b0;
endmodule
