// Top-level testbench of kinabalu_top, the test is chosen with +test=<name>
`timescale 1ns/1ps

module tb_top;
  import kinabalu_pkg::*;

  parameter int  COLS       = 2048;
  parameter int  ROWS       = 16;
  parameter int  POR_CYCLES = 100;
  parameter int  BLANK_ROWS = 17;
  // SDRAM board flight times, FPGA pin to SDRAM ball
  parameter real SDRAM_BOARD_CLK = 0.0;
  parameter real SDRAM_BOARD_CMD = 0.0;
  parameter real SDRAM_BOARD_DQ  = 0.0;

  localparam int CASE_FRAMES = 4;

  // Board
  logic clk_ref_25   = 0;
  logic rst_button_n = 0;
  wire  [3:0] led;

  always #20 clk_ref_25 = ~clk_ref_25;

  wire        sensor_clk, sensor_frame;
  wire [15:0] sensor_data;

  wire        eth_txc, eth_tx_ctl, eth_rxc, eth_rx_ctl, eth_mdc, eth_phy_rst_n;
  wire [3:0]  eth_txd, eth_rxd;
  wire        eth_mdio;

  pullup (eth_mdio);

  wire        usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire [7:0]  usb_data;

  wire [3:0]       sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire [3:0][1:0]  sd_ba;
  wire [3:0][11:0] sd_addr;
  wire [3:0][3:0]  sd_dqm;
  wire [31:0]      sd_dq_a, sd_dq_b, sd_dq_c, sd_dq_d;

  kinabalu_top #(.COLS(COLS), .ROWS(ROWS), .POR_CYCLES(POR_CYCLES)) dut (
    .clk_ref_25, .rst_button_n, .led,
    .sensor_clk, .sensor_frame, .sensor_data,
    .sdram_a_clk(sd_clk[0]), .sdram_a_cke(sd_cke[0]), .sdram_a_cs_n(sd_cs_n[0]), .sdram_a_ras_n(sd_ras_n[0]),
    .sdram_a_cas_n(sd_cas_n[0]), .sdram_a_we_n(sd_we_n[0]), .sdram_a_ba(sd_ba[0]), .sdram_a_addr(sd_addr[0]),
    .sdram_a_dqm(sd_dqm[0]), .sdram_a_dq(sd_dq_a),
    .sdram_b_clk(sd_clk[1]), .sdram_b_cke(sd_cke[1]), .sdram_b_cs_n(sd_cs_n[1]), .sdram_b_ras_n(sd_ras_n[1]),
    .sdram_b_cas_n(sd_cas_n[1]), .sdram_b_we_n(sd_we_n[1]), .sdram_b_ba(sd_ba[1]), .sdram_b_addr(sd_addr[1]),
    .sdram_b_dqm(sd_dqm[1]), .sdram_b_dq(sd_dq_b),
    .sdram_c_clk(sd_clk[2]), .sdram_c_cke(sd_cke[2]), .sdram_c_cs_n(sd_cs_n[2]), .sdram_c_ras_n(sd_ras_n[2]),
    .sdram_c_cas_n(sd_cas_n[2]), .sdram_c_we_n(sd_we_n[2]), .sdram_c_ba(sd_ba[2]), .sdram_c_addr(sd_addr[2]),
    .sdram_c_dqm(sd_dqm[2]), .sdram_c_dq(sd_dq_c),
    .sdram_d_clk(sd_clk[3]), .sdram_d_cke(sd_cke[3]), .sdram_d_cs_n(sd_cs_n[3]), .sdram_d_ras_n(sd_ras_n[3]),
    .sdram_d_cas_n(sd_cas_n[3]), .sdram_d_we_n(sd_we_n[3]), .sdram_d_ba(sd_ba[3]), .sdram_d_addr(sd_addr[3]),
    .sdram_d_dqm(sd_dqm[3]), .sdram_d_dq(sd_dq_d),
    .eth_txc, .eth_tx_ctl, .eth_txd, .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_mdc, .eth_mdio, .eth_phy_rst_n,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // Models
  sensor_head_model #(.COLS(COLS), .ROWS(ROWS), .BLANK_ROWS(BLANK_ROWS), .FRAME_REPEAT(4)) head (
    .sensor_clk, .sensor_frame, .sensor_data);

  // Tristate nets cannot be array elements in Verilator, so the four channels are written out
`define TB_SDRAM(index, letter) \
  sdram_model #(.NAME(`"sdram_``letter`"), .BOARD_CLK(SDRAM_BOARD_CLK), .BOARD_CMD(SDRAM_BOARD_CMD), \
                .BOARD_DQ(SDRAM_BOARD_DQ)) sdram_``letter ( \
    .sdram_clk(sd_clk[index]), .sdram_cke(sd_cke[index]), .sdram_cs_n(sd_cs_n[index]), .sdram_ras_n(sd_ras_n[index]), \
    .sdram_cas_n(sd_cas_n[index]), .sdram_we_n(sd_we_n[index]), .sdram_ba(sd_ba[index]), .sdram_addr(sd_addr[index]), \
    .sdram_dqm(sd_dqm[index]), .sdram_dq(sd_dq_``letter));

  `TB_SDRAM(0, a)
  `TB_SDRAM(1, b)
  `TB_SDRAM(2, c)
  `TB_SDRAM(3, d)

  rgmii_rx_model #(.COLS(COLS)) phy (
    .eth_txc, .eth_tx_ctl, .eth_txd, .eth_rxc, .eth_rx_ctl, .eth_rxd);

  usb_fifo_model usb (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n);

  // Result bookkeeping
  string test_name;
  string case_dir;
  string dump_dir;
  string failure = "";

  task automatic fail(input string reason);
    $display("%t %s: %s", $realtime, test_name, reason);
    if (failure == "") failure = reason;
  endtask

  function automatic int sdram_violations();
    return sdram_a.violations + sdram_b.violations + sdram_c.violations + sdram_d.violations;
  endfunction

  task automatic finish_test();
    if (sdram_violations() != 0) fail($sformatf("%0d SDRAM timing violations", sdram_violations()));
    if (phy.errors != 0)         fail($sformatf("%0d RGMII frame errors", phy.errors));
    if (usb.errors != 0)         fail($sformatf("%0d USB FIFO protocol errors", usb.errors));
    if (failure == "") $display("PASS %s", test_name);
    else               $display("FAIL %s: %s", test_name, failure);
    $finish;
  endtask

  // Expected profiles
  logic [63:0] expected [CASE_FRAMES][COLS];

  logic [63:0] profile_buffer [COLS];

  task automatic load_case();
    for (int k = 0; k < CASE_FRAMES; k++) begin
      $readmemh($sformatf("%s/profile_%0d.hex", case_dir, k), profile_buffer);
      expected[k] = profile_buffer;
    end
    head.load_frames({case_dir, "/frame_%0d.hex"}, CASE_FRAMES);
  endtask

  task automatic dump_profile(input int number, input logic [15:0] positions [], input int unsigned seq,
                              input logic [7:0] mode, input logic [15:0] gaps, input logic [7:0] flags);
    int file;
    if (dump_dir == "") return;
    file = $fopen($sformatf("%s/received_%0d.hex", dump_dir, number), "w");
    $fdisplay(file, "// seq %0d mode %0d gaps %0d flags %0d", seq, mode, gaps, flags);
    for (int c = 0; c < COLS; c++)
      $fdisplay(file, "%h%h%h%h", positions[4 * c], positions[4 * c + 1], positions[4 * c + 2], positions[4 * c + 3]);
    $fclose(file);
  endtask

  task automatic expect_no_profile(input realtime duration);
    int earlier = phy.profiles;
    #(duration);
    if (phy.profiles != earlier) fail($sformatf("%0d unexpected profiles", phy.profiles - earlier));
  endtask

  // Host register access
  `include "tb_top_host.svh"

  // Common steps

  task automatic power_up();
    head.frames_enabled = 0;
    rst_button_n = 0;
    #1000;
    rst_button_n = 1;
  endtask

  // The head sends training only until frames are enabled, and stops after the given count
  int frames_limit = 0;

  always @(head.frames_started)
    if (head.frames_started >= frames_limit) head.frames_enabled = 0;

  task automatic send_frames(input int count);
    frames_limit = head.frames_started + count;
    head.frames_enabled = 1;
  endtask

  `include "tb_top_tests.svh"

  // Test selection
  initial begin
    realtime timeout_us = 20000.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "tb_top_live_basic";
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/top_sequence";
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = "";
    void'($value$plusargs("timeout_us=%f", timeout_us));

    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("time-out after %.0f us", timeout_us));
        finish_test();
      end
    join_none

    load_case();
    run_test();
    finish_test();
  end

endmodule
