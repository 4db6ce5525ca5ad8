// Serial-level test of sensor_rx and link_monitor: alignment, frames, link loss and recovery
`timescale 1ns / 1ps
module tb_sensor_rx
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 8,
  parameter int BLANK_ROWS = 4,
  parameter int SCENARIO = 0,         // 0 all cases, 1 live loss, 2 head swap after clock loss
  parameter bit WRONG_ORDER = 1'b0    // PHY reset released with the edge clock running
);

  localparam int    GROUPS = COLS / 16;
  localparam int    ROW_SLOTS = GROUPS + LINK_BLANK_SLOTS;
  localparam real   SLOT_NS = 10 * 2.0833;
  localparam real   ALIGN_LIMIT_US = 105.0;
  localparam real   RECOVERY_LIMIT_US = 990.0;    // 1 ms less the commit allowance
  localparam int    HEAD_TRAINING_SLOTS = 7200;   // 150 us

  // link and clocks
  logic        clk_pad;
  logic        frame_pad;
  logic [15:0] data_pad;
  logic        phy_rst = 1'b1;
  logic        mem_clk = 1'b0;
  logic        mem_rst_n = 1'b0;
  logic        ref_clk = 1'b0;

  always #3.75 mem_clk = !mem_clk;
  always #20.0 ref_clk = !ref_clk;

  link_source #(.COLS(COLS), .ROWS(ROWS)) source (
    .clk_pad   (clk_pad),
    .frame_pad (frame_pad),
    .data_pad  (data_pad)
  );

  // receiver with its monitor, reset as the top does it
  logic          sensor_clk;
  logic          grp_valid;
  sensor_group_t grp_data;
  sensor_stat_t  stat;
  logic          link_up;
  logic          link_loss;
  logic [15:0]   losses;
  logic          sensor_hold;
  sensor_cfg_t   cfg = SENSOR_CFG_RESET;

  rx_harness #(.COLS(COLS), .ROWS(ROWS), .WRONG_ORDER(WRONG_ORDER)) rx (.*);

  // failure reporting
  string test_name;
  int    errors = 0;

  task automatic fail(string reason);
    if (errors == 0)
      $display("FAIL %s: %s (at %0.1f us)", test_name, reason, $realtime / 1000.0);
    else
      $display("  also: %s (at %0.1f us)", reason, $realtime / 1000.0);
    errors++;
  endtask

  // group checker
  bit      in_frame = 1'b0;
  int      frame = 0;
  int      row = 0;
  int      group = 0;
  int      frames_good = 0;
  int      aborts = 0;
  int      silent_cuts = 0;
  int      last_frame = -1;
  realtime last_eof_time = 0;
  int      partial_frame = -1;
  int      partial_groups = 0;
  string   mismatch = "";

  function automatic logic [9:0] expected(int f, int r, int s, int lane);
    if (r == 0 && s == 0 && lane == 0)
      return 10'(f);
    return 10'((f * 1103 + r * 977 + s * 131 + lane * 29) ^ (s * lane * 7) ^ (r * lane));
  endfunction

  always @(posedge sensor_clk)
    if (grp_valid) begin
      if (grp_data.abort) begin
        if (!in_frame)
          fail("abort group outside a frame");
        if (grp_data.sof || grp_data.eol || grp_data.eof)
          fail("abort group carries frame marks");
        aborts++;
        mismatch       = "";
        partial_frame  = frame;
        partial_groups = row * GROUPS + group;
        in_frame = 1'b0;
      end else begin
        if (grp_data.sof) begin
          if (in_frame)
            fail("start of frame inside a frame");
          in_frame = 1'b1;
          mismatch = "";
          frame = int'(grp_data.pixels[9:0]);
          if (last_frame >= 0 && frame == last_frame)
            fail("frame received twice");
          row   = 0;
          group = 0;
        end else if (!in_frame)
          fail("group outside a frame");

        // Pixels of a lost lane may pass before the blanking check, so a mismatch only counts
        // against a frame that ends with eof.
        for (int lane = 0; lane < 16; lane++)
          if (in_frame && mismatch == "" &&
              grp_data.pixels[10*lane +: 10] != expected(frame, row, group, lane))
            mismatch = $sformatf("pixel mismatch frame %0d row %0d group %0d lane %0d",
                                 frame, row, group, lane);
        if (grp_data.eol != (group == GROUPS - 1))
          fail("eol misplaced");
        if (grp_data.eof != (group == GROUPS - 1 && row == ROWS - 1))
          fail("eof misplaced");

        if (grp_data.eof) begin
          if (mismatch != "")
            fail(mismatch);
          in_frame = 1'b0;
          frames_good++;
          last_frame    = frame;
          last_eof_time = $realtime;
        end else if (group == GROUPS - 1) begin
          group = 0;
          row++;
        end else
          group++;
      end
    end

  // A lost clock leaves no abort group, the bridge drops the open frame on link_loss instead.
  always @(posedge mem_clk)
    if (link_loss && in_frame) begin
      silent_cuts++;
      in_frame = 1'b0;
    end

  // helpers
  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  task automatic wait_link_up(real limit_us, output real took_us);
    realtime start = $realtime;
    while (!link_up && ($realtime - start) < limit_us * 1000.0)
      @(posedge mem_clk);
    took_us = ($realtime - start) / 1000.0;
    if (!link_up)
      fail($sformatf("link not up after %0.1f us", limit_us));
  endtask

  task automatic wait_link_down(real limit_us);
    realtime start = $realtime;
    while (link_up && ($realtime - start) < limit_us * 1000.0)
      @(posedge mem_clk);
    if (link_up)
      fail($sformatf("link still up %0.1f us after the fault", limit_us));
  endtask

  // delay search and word alignment, up to the slot search
  task automatic wait_search(real limit_us, output real took_us);
    realtime start = $realtime;
    while (rx.dut.link.aligner.state != rx.dut.link.aligner.ST_SLOT && ($realtime - start) < limit_us * 1000.0)
      @(posedge mem_clk);
    took_us = ($realtime - start) / 1000.0;
    if (rx.dut.link.aligner.state != rx.dut.link.aligner.ST_SLOT)
      fail($sformatf("delay search and word alignment not done within %0.1f us", limit_us));
  endtask

  task automatic wait_frames(int count, real limit_us, output real took_us);
    realtime start = $realtime;
    int      target = frames_good + count;
    while (frames_good < target && ($realtime - start) < limit_us * 1000.0)
      @(posedge mem_clk);
    took_us = ($realtime - start) / 1000.0;
    if (frames_good < target)
      fail($sformatf("%0d frames not received within %0.1f us", count, limit_us));
  endtask

  task automatic wait_slot_position(int target_row, int target_slot);
    while (!(source.row == target_row && source.slot == target_slot && source.training_left == 0))
      #(SLOT_NS / 4);
  endtask

  task automatic set_skews(int seed);
    int state = seed;
    for (int lane = 0; lane < 17; lane++) begin
      state = state * 1103515245 + 12345;
      // up to three bit periods of static offset plus a fraction of a bit
      source.skew[lane] = real'((state >>> 8) & 32'h7FFF) / 32768.0 * 7.5;
    end
  endtask

  task automatic report_alignment(string label);
    string line = "";
    for (int lane = 0; lane < 17; lane++)
      line = {line, $sformatf(" %0d/%0d", rx.dut.link.aligner.tap[lane], rx.dut.link.aligner.offset[lane])};
    $display("  %s taps/offsets:%s", label, line);
  endtask

  // scenario
  real          took;
  real          align_us;
  int           aborts_before;
  int           frames_before;
  logic [16:0][6:0] taps_before;
  logic [16:0][3:0] offsets_before;

  task automatic expect_one_abort(int earlier, string where);
    if (aborts != earlier + 1)
      fail($sformatf("%s: %0d abort groups, expected one", where, aborts - earlier));
  endtask

  task automatic swap_check(string where);
    int changed_taps = 0;
    int changed_offsets = 0;
    for (int lane = 0; lane < 17; lane++) begin
      changed_taps    += int'(rx.dut.link.aligner.tap[lane] != taps_before[lane]);
      changed_offsets += int'(rx.dut.link.aligner.offset[lane] != offsets_before[lane]);
    end
    if (changed_taps == 0 || changed_offsets == 0)
      fail($sformatf("%s: head swap left taps or boundaries unchanged", where));
  endtask

  initial begin
    test_name = WRONG_ORDER     ? "sensor_rx_wrong_order" :
                (SCENARIO == 1) ? "sensor_rx_live_loss" :
                (SCENARIO == 2) ? "sensor_rx_head_swap" : "sensor_rx";
    source.blank_rows = BLANK_ROWS;

    // power-up
    set_skews(7);
    source.restart(1200);
    source.running = 1'b1;
    #50;
    phy_rst   = 1'b0;
    mem_rst_n = 1'b1;
    wait_link_up(200.0, align_us);
    $display("  bring-up: link up after %0.1f us", align_us);
    report_alignment("bring-up");
    if (SCENARIO == 0)
      wait_frames(2, 400.0, took);
    else
      while (!in_frame)
        @(posedge mem_clk);
    if (aborts != 0 || stat.decode_errors != 0 || stat.training_errors != 0)
      fail("errors during bring-up");

    // This run must fail, and its runner judges it by these lines. It ends with $finish
    // either way, because Verilator writes no coverage data after $fatal.
    if (WRONG_ORDER) begin
      if (aligner_checks_pkg::violations != 0)
        fail($sformatf("%0d aligner re-timing check failures", aligner_checks_pkg::violations));
      if (errors == 0)
        $display("PASS %s", test_name);
      $display("END %s: %0d errors", test_name, errors);
      $finish;
    end

    if (SCENARIO == 1) begin
      // control-word error in mid-frame, so the search only has the blanking slots of each row
      realtime lost;
      aborts_before = aborts;
      wait_slot_position(ROWS / 2, GROUPS / 2);
      source.corrupt = 1'b1;
      wait_link_down(5.0);
      lost = $realtime;
      wait_search(ALIGN_LIMIT_US, align_us);
      wait_link_up(ALIGN_LIMIT_US, took);
      expect_one_abort(aborts_before, "live loss");
      wait_frames(1, RECOVERY_LIMIT_US, took);
      took = ($realtime - lost) / 1000.0;
      $display("  live loss: search done after %0.1f us, first frame after %0.1f us", align_us, took);
    end

    if (SCENARIO == 0) begin
      // control-word error with the clock running
      aborts_before = aborts;
      wait_slot_position(3, GROUPS / 2);
      source.corrupt = 1'b1;
      wait_link_down(5.0);
      wait_link_up(ALIGN_LIMIT_US, took);
      expect_one_abort(aborts_before, "decode loss");
      $display("  decode loss: link up again after %0.1f us", took);
      wait_frames(1, RECOVERY_LIMIT_US, took);
      $display("  decode loss: first frame %0.1f us after the error", took);

      // data pair lost inside a frame and given back 20 us later
      aborts_before = aborts;
      wait_slot_position(2, 5);
      source.stuck[5] = 1'b1;
      wait_us(20.0);
      expect_one_abort(aborts_before, "lost pair");
      if (link_up)
        fail("link still up with a data pair lost");
      source.stuck[5] = 1'b0;
      wait_frames(1, RECOVERY_LIMIT_US, took);
      $display("  lost pair: first frame %0.1f us after the pair came back", took);

      // pair lost in the blanking after the last row: the frame must not end
      aborts_before = aborts;
      frames_before = frames_good;
      wait_slot_position(ROWS - 1, GROUPS + 3);
      source.stuck[11] = 1'b1;
      wait_us(5.0);
      source.stuck[11] = 1'b0;
      expect_one_abort(aborts_before, "tail loss");
      if (frames_good != frames_before)
        fail("frame committed although its tail blanking failed");
      if (partial_groups != ROWS * GROUPS - 1)
        fail($sformatf("tail loss: %0d groups before the abort, expected %0d",
                       partial_groups, ROWS * GROUPS - 1));
      wait_frames(1, RECOVERY_LIMIT_US, took);
      $display("  tail loss: first frame %0.1f us after the pair came back", took);

      // receiver disabled in mid-frame: the open frame is aborted and no search runs until enabled
      aborts_before = aborts;
      frames_before = frames_good;
      wait_slot_position(2, GROUPS / 2);
      cfg.rx_enable = 1'b0;
      wait_link_down(5.0);
      wait_us(40.0);
      expect_one_abort(aborts_before, "receiver disabled");
      if (link_up || rx.dut.link.aligner.aligned)
        fail("link up with the receiver disabled");
      if (frames_good != frames_before)
        fail("frame received with the receiver disabled");
      cfg.rx_enable = 1'b1;
      wait_link_up(ALIGN_LIMIT_US, took);
      wait_frames(1, RECOVERY_LIMIT_US, took);
      $display("  receiver disabled: first frame %0.1f us after it was enabled again", took);

      // head swap with the clock running: new skews, head starts again with training
      aborts_before = aborts;
      taps_before    = rx.dut.link.aligner.tap;
      offsets_before = rx.dut.link.aligner.offset;
      wait_slot_position(4, 20);
      set_skews(1234);
      source.restart(HEAD_TRAINING_SLOTS);
      wait_link_down(5.0);
      wait_search(ALIGN_LIMIT_US, align_us);
      wait_link_up(HEAD_TRAINING_SLOTS * SLOT_NS / 1000.0, took);
      expect_one_abort(aborts_before, "live head swap");
      swap_check("live head swap");
      report_alignment("live swap");
      wait_frames(1, RECOVERY_LIMIT_US, took);
      $display("  live head swap: search done after %0.1f us, first frame %0.1f us later", align_us, took);
      if (took > RECOVERY_LIMIT_US)
        fail("live head swap recovery too slow");
    end

    // head swap with the clock gone for 30 us
    if (SCENARIO != 1) begin
      realtime back;
      int      losses_before;
      losses_before  = losses;
      taps_before    = rx.dut.link.aligner.tap;
      offsets_before = rx.dut.link.aligner.offset;
      wait_slot_position(ROWS / 2, 7);
      source.running = 1'b0;
      wait_us(30.0);
      if (link_up || !sensor_hold)
        fail("clock loss not detected");
      if (losses != losses_before + 1)
        fail("clock loss not counted once");
      set_skews(99);
      source.clock_delay = 1.1;
      source.restart(HEAD_TRAINING_SLOTS);
      source.running = 1'b1;
      back = $realtime;
      wait_search(ALIGN_LIMIT_US, align_us);
      wait_link_up(HEAD_TRAINING_SLOTS * SLOT_NS / 1000.0, took);
      swap_check("head swap");
      report_alignment("swap");
      wait_frames(1, RECOVERY_LIMIT_US, took);
      took = ($realtime - back) / 1000.0;
      $display("  head swap after clock loss: search done after %0.1f us, first frame after %0.1f us",
               align_us, took);
      if (took > RECOVERY_LIMIT_US)
        fail("recovery after clock loss too slow");
    end

    // a new head with one data pair open: every attempt fails and the search starts over until
    // the pair works
    if (SCENARIO == 0) begin
      int alignments_before;
      wait_frames(1, 800.0, took);
      alignments_before = int'(stat.alignments);
      wait_slot_position(ROWS / 2, 7);
      source.stuck[9] = 1'b1;
      source.restart(HEAD_TRAINING_SLOTS);
      wait_link_down(5.0);
      wait_us(400.0);
      if (link_up || int'(stat.alignments) != alignments_before)
        fail("alignment completed with a data pair open");
      source.stuck[9] = 1'b0;
      wait_link_up(300.0, took);
      $display("  open pair at start-up: link up %0.1f us after the pair works", took);
    end

    if (SCENARIO == 0)
      wait_frames(1, 800.0, took);
    if (silent_cuts != int'(SCENARIO != 1))
      fail($sformatf("%0d frames cut without an abort group, expected one", silent_cuts));
    if (aligner_checks_pkg::violations != 0)
      fail($sformatf("%0d aligner re-timing check failures", aligner_checks_pkg::violations));
    if (errors != 0)
      $fatal(1);
    $display("PASS %s", test_name);
    $finish;
  end

  // watchdog
  initial begin
    #(4.0e6);
    fail("watchdog");
    $fatal(1);
  end

endmodule
