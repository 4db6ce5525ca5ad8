// sensor_rx and link_monitor against the shared sensor-head model: skew, drift, swap and faults
`timescale 1ns / 1ps
module tb_sensor_rx_head
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 8
);

  localparam int  GROUPS = COLS / 16;
  localparam real RECOVERY_LIMIT_US = 990.0;
  localparam int  INVERSE_113 = 145;              // 113 * 145 = 1 mod 1024

  logic        clk_pad;
  logic        frame_pad;
  logic [15:0] data_pad;
  logic        phy_rst = 1'b1;
  logic        mem_clk = 1'b0;
  logic        mem_rst_n = 1'b0;
  logic        ref_clk = 1'b0;

  always #3.75 mem_clk = !mem_clk;
  always #20.0 ref_clk = !ref_clk;

  sensor_head_model #(
    .COLS (COLS), .ROWS (ROWS), .PPM (120.0), .SKEW_MAX (2.0), .SKEW_OFFSET (3.0), .SKEW_SEED (11),
    .BLANK_ROWS (4)
  ) head (
    .sensor_clk   (clk_pad),
    .sensor_frame (frame_pad),
    .sensor_data  (data_pad)
  );

  logic          sensor_clk;
  logic          grp_valid;
  sensor_group_t grp_data;
  sensor_stat_t  stat;
  logic          link_up;
  logic          link_loss;
  logic [15:0]   losses;
  logic          sensor_hold;

  rx_harness #(.COLS(COLS), .ROWS(ROWS)) rx (.*, .cfg(SENSOR_CFG_RESET));

  string name = "sensor_rx_head";
  int    errors = 0;

  task automatic fail(string reason);
    if (errors == 0)
      $display("FAIL %s: %s (at %0.1f us)", name, reason, $realtime / 1000.0);
    else
      $display("  also: %s", reason);
    errors++;
  endtask

  // checker, frame number recovered from the first pixel
  bit    in_frame = 1'b0;
  int    frame;
  int    row;
  int    group;
  int    frames_good = 0;
  int    aborts = 0;
  string mismatch = "";

  function automatic logic [9:0] expected(int f, int r, int column);
    return 10'((r * 37 + column * 5 + f * 113) % 1024);
  endfunction

  always @(posedge sensor_clk)
    if (grp_valid) begin
      if (grp_data.abort) begin
        if (!in_frame)
          fail("abort group outside a frame");
        aborts++;
        in_frame = 1'b0;
      end else begin
        if (grp_data.sof) begin
          if (in_frame)
            fail("start of frame inside a frame");
          in_frame = 1'b1;
          mismatch = "";
          frame = (int'(grp_data.pixels[9:0]) * INVERSE_113) % 1024;
          row   = 0;
          group = 0;
        end else if (!in_frame)
          fail("group outside a frame");

        for (int lane = 0; lane < 16; lane++)
          if (in_frame && mismatch == "" &&
              grp_data.pixels[10*lane +: 10] != expected(frame, row, 16 * group + lane))
            mismatch = $sformatf("pixel mismatch frame %0d row %0d group %0d lane %0d",
                                 frame, row, group, lane);
        if (grp_data.eol != (group == GROUPS - 1) ||
            grp_data.eof != (group == GROUPS - 1 && row == ROWS - 1))
          fail("eol or eof misplaced");

        if (grp_data.eof) begin
          if (mismatch != "")
            fail(mismatch);
          in_frame = 1'b0;
          frames_good++;
        end else if (group == GROUPS - 1) begin
          group = 0;
          row++;
        end else
          group++;
      end
    end

  always @(posedge mem_clk)
    if (link_loss)
      in_frame = 1'b0;

  task automatic wait_frames(int count, real limit_us, output real took_us);
    realtime start = $realtime;
    int      target = frames_good + count;
    while (frames_good < target && ($realtime - start) < limit_us * 1000.0)
      @(posedge mem_clk);
    took_us = ($realtime - start) / 1000.0;
    if (frames_good < target)
      fail($sformatf("%0d frames not received within %0.1f us", count, limit_us));
  endtask

  task automatic wait_mid_frame();
    while (!in_frame || row != ROWS / 2)
      @(posedge mem_clk);
  endtask

  real took;
  int  aborts_before;

  initial begin
    #50;
    phy_rst   = 1'b0;
    mem_rst_n = 1'b1;

    // bring-up after the head's 150 us of training
    wait_frames(2, 400.0, took);
    $display("  bring-up: two frames by %0.1f us", $realtime / 1000.0);

    // corrupted frame word in mid-frame
    aborts_before = aborts;
    wait_mid_frame();
    head.corrupt_words(16, 1);
    wait_frames(1, RECOVERY_LIMIT_US, took);
    if (aborts != aborts_before + 1)
      fail("corrupted word: not exactly one abort group");
    $display("  corrupted word: first frame after %0.1f us", took);

    // data lane open for 20 us in mid-frame
    aborts_before = aborts;
    wait_mid_frame();
    head.open_lane(9, 1'b1);
    #20000;
    head.close_lane(9);
    wait_frames(1, RECOVERY_LIMIT_US, took);
    if (aborts != aborts_before + 1)
      fail("open lane: not exactly one abort group");
    $display("  open lane: first frame %0.1f us after the lane came back", took);

    // head swap, 30 us without clock, new skews, 150 us of training
    wait_mid_frame();
    fork
      head.head_swap(23, 30000.0);
    join_none
    #30000;
    wait_frames(1, RECOVERY_LIMIT_US, took);
    $display("  head swap: first frame %0.1f us after the clock came back", took);

    if (stat.frames_received == 0 || losses != 3)
      fail($sformatf("status: %0d frames, %0d losses", stat.frames_received, losses));
    if (errors != 0)
      $fatal(1);
    $display("PASS %s", name);
    $finish;
  end

  initial begin
    #3.0e6;
    fail("watchdog");
    $fatal(1);
  end

endmodule
