// Top-level testbench of kinabalu_top, the test is chosen with +test=<name>
`timescale 1ns/1ps

module tb_top;
  import kinabalu_pkg::*;

  parameter int  COLS       = 2048;
  parameter int  ROWS       = 16;
  parameter int  POR_CYCLES = 100;
  parameter int  BLANK_ROWS = 17;
  // Short SDRAM power-up wait, the controller's own wait is kept a little longer than the model's
  parameter real SDRAM_POWERUP     = 2000.0;
  parameter int  SDRAM_INIT_CYCLES = 400;
  // Board delays, FPGA pin to SDRAM ball, slow corner of the SDRAM interface budget
  parameter real SDRAM_BOARD_CLK = 5.0;
  parameter real SDRAM_BOARD_CMD = 5.0;
  parameter real SDRAM_BOARD_DQ  = 0.7;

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

  kinabalu_top #(.COLS(COLS), .ROWS(ROWS), .POR_CYCLES(POR_CYCLES), .SDRAM_INIT_CYCLES(SDRAM_INIT_CYCLES)) dut (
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
  sdram_model #(.NAME(`"sdram_``letter`"), .T_POWERUP(SDRAM_POWERUP), .BOARD_CLK(SDRAM_BOARD_CLK), \
                .BOARD_CMD(SDRAM_BOARD_CMD), .BOARD_DQ(SDRAM_BOARD_DQ)) sdram_``letter ( \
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

  // Two-state simulation starts every flop at zero with no reset edge, so the domain resets are
  // pulsed once at time zero, as the global set/reset does at the end of configuration.
  initial begin
    force dut.sensor_rst_n = 1'b1;
    force dut.mem_rst_n    = 1'b1;
    force dut.core_rst_n   = 1'b1;
    force dut.eth_rst_n    = 1'b1;
    force dut.host_rst_n   = 1'b1;
    force dut.eth_rx_rst_n = 1'b1;
    #1;
    release dut.sensor_rst_n;
    release dut.mem_rst_n;
    release dut.core_rst_n;
    release dut.eth_rst_n;
    release dut.host_rst_n;
    release dut.eth_rx_rst_n;
  end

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
    $display("frame store: %0d slots checked, %0d with wrong pixels", store_frames_checked, store_frames_bad);
    if (store_frames_bad != 0) fail($sformatf("%0d committed slots hold wrong pixels", store_frames_bad));
    $display("core input: %0d frames checked, %0d with wrong pixels", core_frames_checked, core_frames_bad);
    if (core_frames_bad != 0) fail($sformatf("%0d frames reached the core with wrong pixels", core_frames_bad));
    if (port_checks_pkg::violations != 0) fail($sformatf("%0d port reset check failures", port_checks_pkg::violations));
    if (core_format_changes != 0) fail($sformatf("prof_format changed inside a profile %0d times", core_format_changes));
    if (failure == "") $display("PASS %s", test_name);
    else               $display("FAIL %s: %s", test_name, failure);
    $finish;
  endtask

  // Expected profiles
  logic [63:0] expected [CASE_FRAMES][COLS];
  logic [31:0] expected_widths [CASE_FRAMES][COLS];
  bit          case_has_widths = 1;

  logic [63:0] profile_buffer [COLS];
  logic [31:0] widths_buffer [COLS];

  task automatic load_case();
    for (int k = 0; k < CASE_FRAMES; k++) begin
      int    file;
      string name = $sformatf("%s/widths_%0d.hex", case_dir, k);
      $readmemh($sformatf("%s/profile_%0d.hex", case_dir, k), profile_buffer);
      expected[k] = profile_buffer;
      file = $fopen(name, "r");
      if (file == 0) case_has_widths = 0;
      else begin
        $fclose(file);
        $readmemh(name, widths_buffer);
        expected_widths[k] = widths_buffer;
      end
    end
    head.load_frames(case_dir, CASE_FRAMES);
  endtask

  // A version 1 profile has no widths, and its lines hold the positions alone
  task automatic dump_profile(input int number, input logic [15:0] positions [], input logic [7:0] widths [],
                              input int unsigned seq, input logic [7:0] mode, input logic [15:0] gaps,
                              input logic [7:0] flags, input logic [7:0] version, input int datagram_count);
    int file;
    if (dump_dir == "") return;
    file = $fopen($sformatf("%s/received_%0d.hex", dump_dir, number), "w");
    $fdisplay(file, "// seq %0d mode %0d gaps %0d flags %0d version %0d datagrams %0d", seq, mode, gaps, flags,
              version, datagram_count);
    for (int c = 0; c < COLS; c++)
      if (widths.size() == 0)
        $fdisplay(file, "%h%h%h%h", positions[4 * c], positions[4 * c + 1], positions[4 * c + 2], positions[4 * c + 3]);
      else
        $fdisplay(file, "%h%h%h%h %h%h%h%h", positions[4 * c], positions[4 * c + 1], positions[4 * c + 2],
                  positions[4 * c + 3], widths[4 * c], widths[4 * c + 1], widths[4 * c + 2], widths[4 * c + 3]);
    $fclose(file);
  endtask

  task automatic expect_no_profile(input realtime duration);
    int earlier = phy.profiles;
    #(duration);
    if (phy.profiles != earlier) fail($sformatf("%0d unexpected profiles", phy.profiles - earlier));
  endtask

  // Core input check
  // Every frame that reaches the core input is compared with the four case frames, so that a
  // wrong profile can be told apart from wrong pixels upstream of the core.
  int core_frames_checked = 0;
  int core_frames_bad     = 0;
  int core_column         = 0;
  int core_row            = 0;
  int core_wrong [CASE_FRAMES];
  int core_first_wrong [CASE_FRAMES];
  logic [9:0] core_first_got [CASE_FRAMES];
  bit core_in_frame       = 0;
  logic [9:0] core_pixels [ROWS * COLS];
  bit core_last_flush     = 0;
  int core_groups         = 0;
  int unsigned core_seq;
  event       core_groups_changed;

  always @(posedge dut.core_clk)
    if (dut.core_in_valid && dut.core_in_ready && head.frame_files > 0) begin
      if (dut.core_in.sof) begin
        core_in_frame = 1;
        core_seq      = dut.core_in.hdr.seq;
        core_row      = 0;
        core_column   = 0;
        for (int k = 0; k < CASE_FRAMES; k++) core_wrong[k] = 0;
        for (int k = 0; k < CASE_FRAMES; k++) core_first_wrong[k] = -1;
      end
      core_groups++;
      ->core_groups_changed;
      if (core_in_frame) begin
        for (int k = 0; k < CASE_FRAMES; k++)
          for (int j = 0; j < 4; j++)
            if (core_row < ROWS && dut.core_in.pixels[10 * j +: 10] != head.pixels[(k * ROWS + core_row) * COLS + core_column + j]) begin
              if (core_wrong[k] == 0) begin
                core_first_wrong[k] = core_row * COLS + core_column + j;
                core_first_got[k]   = dut.core_in.pixels[10 * j +: 10];
              end
              core_wrong[k]++;
            end
        if (core_row < ROWS)
          for (int j = 0; j < 4; j++) core_pixels[core_row * COLS + core_column + j] = dut.core_in.pixels[10 * j +: 10];
        core_column += 4;
        if (core_column == COLS) begin
          core_column = 0;
          core_row++;
        end
        if (dut.core_in.eof) begin
          // a declaration's initializer runs once in a static block, so best is set here
          int best;
          best = 0;
          for (int k = 1; k < CASE_FRAMES; k++) if (core_wrong[k] < core_wrong[best]) best = k;
          core_frames_checked++;
          core_last_flush = dut.core_in.flush;
          if (core_wrong[best] != 0 || core_row != ROWS) begin
            core_frames_bad++;
            $display("%t core input: frame seq %0d has %0d wrong pixels against case frame %0d, %0d rows",
                     $realtime, core_seq, core_wrong[best], best, core_row);
            if (core_first_wrong[best] >= 0)
              $display("  first at row %0d column %0d: %h, expected %h", core_first_wrong[best] / COLS,
                       core_first_wrong[best] % COLS, core_first_got[best],
                       head.pixels[best * ROWS * COLS + core_first_wrong[best]]);
            if (dump_dir != "" && core_row == ROWS) $writememh($sformatf("%s/core_bad_%0d.hex", dump_dir, core_seq), core_pixels);
          end
          core_in_frame = 0;
        end
      end
    end

  // Profile format at the core output
  // The format is latched when the solver starts a profile, so it must hold from the first column
  // to the last. core_formats keeps it for every profile the core started, in order.
  int   core_profiles_started = 0;
  int   core_format_changes   = 0;
  event core_profile_started;
  logic core_format;
  logic core_formats [$];

  always @(posedge dut.core_clk)
    if (dut.core_rst_n && dut.prof_valid) begin
      if (dut.prof_first) begin
        core_format = dut.prof_format;
        core_formats.push_back(dut.prof_format);
        core_profiles_started++;
        ->core_profile_started;
      end else if (dut.prof_format !== core_format) begin
        core_format_changes++;
        if (core_format_changes <= 5)
          $display("%t core output: prof_format %b at column %0d of a profile begun with %b", $realtime,
                   dut.prof_format, dut.prof_column, core_format);
      end
    end

  // Frame store check
  // Each slot is compared with the case frames when it commits, which tells a fault in the
  // write path from one in the read path.
  int store_frames_checked = 0;
  int store_frames_bad     = 0;

  function automatic logic [31:0] store_word(input int channel, input int unsigned address);
    logic [13:0] row = 14'(address >> 9);
    logic [8:0]  column = 9'(address);
    case (channel)
      0:       return sdram_a.peek(row[1:0], row[13:2], column);
      1:       return sdram_b.peek(row[1:0], row[13:2], column);
      2:       return sdram_c.peek(row[1:0], row[13:2], column);
      default: return sdram_d.peek(row[1:0], row[13:2], column);
    endcase
  endfunction

  task automatic check_store_slot(input int slot);
    int wrong [CASE_FRAMES];
    int first_wrong [CASE_FRAMES];
    int best = 0;
    for (int k = 0; k < CASE_FRAMES; k++) begin
      wrong[k] = 0;
      first_wrong[k] = -1;
    end
    for (int g = 0; g < ROWS * COLS / 16; g++) begin
      logic [159:0] group_bits;
      for (int w = 0; w < 5; w++) begin
        int n = 5 * (g / 4) + w;
        group_bits[32 * w +: 32] = store_word(g % 4, 32'(((40 * slot + n / 512) << 9) | (n % 512)));
      end
      for (int k = 0; k < CASE_FRAMES; k++)
        for (int p = 0; p < 16; p++)
          if (group_bits[10 * p +: 10] !== head.pixels[k * ROWS * COLS + 16 * g + p]) begin
            if (wrong[k] == 0) first_wrong[k] = 16 * g + p;
            wrong[k]++;
          end
    end
    for (int k = 1; k < CASE_FRAMES; k++) if (wrong[k] < wrong[best]) best = k;
    store_frames_checked++;
    if (wrong[best] != 0) begin
      store_frames_bad++;
      $display("%t frame store: slot %0d has %0d wrong pixels against case frame %0d, first at row %0d column %0d",
               $realtime, slot, wrong[best], best, first_wrong[best] / COLS, first_wrong[best] % COLS);
    end
  endtask

  always @(posedge dut.mem_clk)
    if (dut.mem_rst_n && dut.bridge.commit && head.frame_files > 0) check_store_slot(int'(dut.bridge.pending_slot));

  // Ring ownership, as in the bridge unit testbench: no write command into a slot the reader
  // holds, captures commit in slot order, and live opens no slot inside a held capture
  int ring_errors = 0;

  task automatic ring_error(input string reason);
    ring_errors++;
    if (ring_errors <= 5) fail(reason);
  endtask

  always @(posedge dut.mem_clk)
    if (dut.mem_rst_n) begin
      for (int c = 0; c < 4; c++)
        if (dut.ch_cmd_valid[c] && dut.ch_cmd_ready[c] && dut.ch_cmd_write[c])
          for (int i = 0; i < 2; i++)
            if (dut.bridge.reader.frame_valid[i] && int'(dut.bridge.reader.frame_slot[i]) == int'(dut.ch_cmd_addr[c][22:9]) / 40)
              ring_error($sformatf("write into slot %0d held by the reader", dut.bridge.reader.frame_slot[i]));
      if (dut.bridge.commit && dut.bridge.pending_mode == MODE_CAPTURE && dut.bridge.pending_slot != dut.bridge.captured)
        ring_error("capture committed out of order");
      if (int'(dut.bridge.writer_state) == 1 && dut.bridge.frame_mode == MODE_LIVE && dut.mem_cfg.capture_keep
          && dut.bridge.writer_slot < dut.bridge.captured)
        ring_error("live frame opened inside a held capture");
    end

  // Waits on counters
  // The simulator makes every wait statement of every inlined task copy a trigger of its own, and computes
  // all triggers at each step of the simulation, so that the waits cost time even in the tests that do
  // not run them. A wait on one of the head's counters or of the testbench's own resumes on the event
  // that follows each change of that counter instead, in the same time step as the change.
`define TB_WAIT_HEAD(condition) while (!(condition)) @(head.counts_changed)
`define TB_WAIT_EVENT(condition, changed) while (!(condition)) @(changed)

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
  `include "tb_top_registers.svh"
  `include "tb_top_trace.svh"
  `include "tb_top_ring.svh"
  `include "tb_top_fixes.svh"
  `include "tb_top_full.svh"
  `include "tb_top_widths.svh"
  `include "tb_top_link_columns.svh"
  `include "tb_top_live_reenter.svh"

  // Start
  // A test may raise the time-out while it runs
  realtime timeout_us = 20000.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "tb_top_live_basic";
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/top_sequence";
    if (!$value$plusargs("dump=%s", dump_dir)) dump_dir = "";
    timeout_us = full_timeout_us(test_name, timeout_us);
    void'($value$plusargs("timeout_us=%f", timeout_us));

    fork
      begin
        do #(timeout_us * 1000.0 - $realtime);
        while ($realtime < timeout_us * 1000.0);
        fail($sformatf("time-out after %.0f us", timeout_us));
        finish_test();
      end
    join_none

    load_case();

    // Planted pixel error, to see the frame store and core input checks fail once
    if ($test$plusargs("plant_pixel_error"))
      fork
        begin
          `TB_WAIT_HEAD(head.frames_started >= 5);
          #(5000.0);
          head.corrupt_words(3, 1);
        end
      join_none

    if (!known_test(test_name)) begin
      fail("unknown test");
      finish_test();
    end
    test_started = 1;
  end

endmodule
