// Link start-up with an edge pixel column that holds the training word in every row
`timescale 1ns / 1ps
module tb_sensor_rx_columns
  import kinabalu_pkg::*;
#(
  parameter int COLS = 2048,
  parameter int ROWS = 16,
  parameter int BLANK_ROWS = 12,
  parameter int SEEDS = 3
);

  localparam real BIT_NS = 2.0833;
  localparam real SLOT_NS = 10 * BIT_NS;
  localparam real SKEW_RANGE_NS = 10 * BIT_NS;
  localparam real LINK_LIMIT_US = 1000.0;
  localparam real FRAME_LIMIT_US = 990.0;        // 1 ms less the commit allowance
  localparam int  HEAD_TRAINING_SLOTS = 7200;    // 150 us
  localparam real CLOCK_OFF_US = 30.0;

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

  rx_harness #(.COLS(COLS), .ROWS(ROWS)) rx (.*, .cfg(SENSOR_CFG_RESET));

  // failure reporting
  string name = "sensor_rx_columns";
  string run_name;
  int    errors = 0;

  task automatic fail(string reason);
    if (errors == 0)
      $display("FAIL %s: %s (at %0.1f us)", run_name, reason, $realtime / 1000.0);
    else
      $display("  also %s: %s (at %0.1f us)", run_name, reason, $realtime / 1000.0);
    errors++;
  endtask

  // group checker against the loaded image
  bit      in_frame = 1'b0;
  int      row = 0;
  int      group = 0;
  int      frame_id;
  int      aborts = 0;
  int      first_frame = -1;
  realtime first_frame_time;
  string   mismatch = "";

  always @(posedge sensor_clk)
    if (grp_valid) begin
      if (grp_data.abort) begin
        aborts++;
        in_frame = 1'b0;
      end else begin
        // The source is still in row 0 of a frame when its sof group leaves the receiver.
        if (grp_data.sof) begin
          if (in_frame)
            fail("start of frame inside a frame");
          in_frame = 1'b1;
          mismatch = "";
          frame_id = source.frame_id;
          row   = 0;
          group = 0;
        end else if (!in_frame)
          fail("group outside a frame");

        if (in_frame) begin
          for (int lane = 0; lane < 16; lane++)
            if (mismatch == "" && grp_data.pixels[10*lane +: 10] != source.image[row * COLS + 16 * group + lane])
              mismatch = $sformatf("pixel mismatch row %0d column %0d: %h, expected %h", row, 16 * group + lane,
                                   grp_data.pixels[10*lane +: 10], source.image[row * COLS + 16 * group + lane]);
          if (grp_data.eol != (group == COLS / 16 - 1) || grp_data.eof != (group == COLS / 16 - 1 && row == ROWS - 1))
            fail($sformatf("eol or eof misplaced in row %0d group %0d", row, group));

          if (grp_data.eof) begin
            if (mismatch != "")
              fail(mismatch);
            else if (first_frame < 0) begin
              first_frame      = frame_id;
              first_frame_time = $realtime;
            end
            in_frame = 1'b0;
          end else if (group == COLS / 16 - 1) begin
            group = 0;
            row++;
          end else
            group++;
        end
      end
    end

  always @(posedge mem_clk)
    if (link_loss)
      in_frame = 1'b0;

  // stimulus
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state;
  endfunction

  function automatic real uniform();
    return real'(next_random() >> 8) / 16777216.0;
  endfunction

  // The frame lane sits a random fraction of a bit behind the clock, and each data lane up to
  // ten bit periods either side of it.
  task automatic new_head(int seed, int column);
    random_state = seed;
    source.skew[16] = SKEW_RANGE_NS + uniform() * BIT_NS;
    for (int lane = 0; lane < 16; lane++)
      source.skew[lane] = source.skew[16] + (2.0 * uniform() - 1.0) * SKEW_RANGE_NS;
    source.image = new[ROWS * COLS];
    for (int i = 0; i < ROWS * COLS; i++)
      source.image[i] = (i % COLS == column) ? LINK_TRAINING_WORD : 10'(next_random() >> 22);
  endtask

  // One head from its clock start: link up and the first whole frame within the limits. The
  // frame whose row brought the link up is lost, so the first whole one must be the second.
  task automatic start_head(int column, int seed, bit power_up);
    realtime start;
    realtime link_time = 0;
    int      first_id;
    int      decode_errors = int'(stat.decode_errors);
    int      training_errors = int'(stat.training_errors);
    int      aborts_before = aborts;

    run_name = $sformatf("%s column %0d seed %0d", name, column, seed);
    new_head(seed, column);
    source.restart(HEAD_TRAINING_SLOTS);
    first_id    = source.frame_id;
    first_frame = -1;
    source.running = 1'b1;
    start = $realtime;
    if (power_up) begin
      #50;
      phy_rst   = 1'b0;
      mem_rst_n = 1'b1;
    end

    while (first_frame < 0 && ($realtime - start) < LINK_LIMIT_US * 1000.0) begin
      @(posedge mem_clk);
      if (link_up && link_time == 0)
        link_time = $realtime;
    end

    if (link_time == 0)
      fail($sformatf("link not up within %0.0f us of the clock start", LINK_LIMIT_US));
    else if (first_frame < 0)
      fail($sformatf("no whole frame within %0.0f us of the clock start", LINK_LIMIT_US));
    else begin
      string slots = "";
      for (int lane = 0; lane < 16; lane++)
        slots = {slots, $sformatf(" %0d", rx.dut.link.aligner.slot_tap[lane])};
      $display("  %s: link up after %0.1f us, first frame after %0.1f us, slots%s", run_name,
               (link_time - start) / 1000.0, (first_frame_time - start) / 1000.0, slots);
      if (first_frame_time - start > FRAME_LIMIT_US * 1000.0)
        fail($sformatf("first whole frame later than %0.0f us", FRAME_LIMIT_US));
      if (first_frame != first_id + 1)
        fail($sformatf("first whole frame is frame %0d after the training, expected frame 1", first_frame - first_id));
    end
    if (aborts != aborts_before || int'(stat.decode_errors) != decode_errors ||
        int'(stat.training_errors) != training_errors)
      fail($sformatf("%0d aborts, %0d decode and %0d training errors at start-up", aborts - aborts_before,
                     int'(stat.decode_errors) - decode_errors, int'(stat.training_errors) - training_errors));
  endtask

  // A new head after the clock has been gone long enough for the monitor to drop the link
  task automatic swap_head(int column, int seed);
    source.running = 1'b0;
    #(CLOCK_OFF_US * 1000.0);
    if (link_up)
      fail("link still up without a clock");
    start_head(column, seed, 1'b0);
  endtask

  initial begin
    source.blank_rows = BLANK_ROWS;
    start_head(0, 1, 1'b1);
    for (int seed = 2; seed <= SEEDS; seed++)
      swap_head(0, seed);
    for (int seed = 1; seed <= SEEDS; seed++)
      swap_head(COLS - 1, 100 + seed);

    if (aligner_checks_pkg::violations != 0)
      fail($sformatf("%0d aligner re-timing check failures", aligner_checks_pkg::violations));
    if (errors != 0)
      $fatal(1);
    $display("PASS %s", name);
    $finish;
  end

  initial begin
    #(2.0 * SEEDS * (CLOCK_OFF_US + LINK_LIMIT_US + 100.0) * 1000.0);
    run_name = name;
    fail("watchdog");
    $fatal(1);
  end

endmodule
