// Line width and profile format tests of tb_top

  localparam logic [15:0] REG_KERNELS        = 16'h0010;
  localparam logic [15:0] REG_PROFILE_FORMAT = 16'h001D;
  localparam logic [15:0] REG_CORE_STATE     = 16'h0105;

  // G0_0 to G0_3, G1_1 to G1_3, G2_1 to G2_3
  localparam logic [31:0] KERNELS_RESET [10] = '{26152, 15862, 3539, 291, 15927, 7108, 875, 0, 10977, 2403};
  // the model's quantized sigma 1.4 kernels
  localparam logic [31:0] KERNELS_SIGMA14 [10] = '{18876, 14626, 6804, 1900, 8131, 7565, 3169, -5684, 5619, 5416};

  // Core progress
  int core_profiles_ended = 0;
  int front_frames_done   = 0;
  event front_frame_done;
  int core_frames_started = 0;

  always @(posedge dut.core_clk)
    if (dut.core_rst_n) begin
      if (dut.prof_valid && dut.prof_last) core_profiles_ended++;
      if (dut.h_valid && dut.h_last) begin
        front_frames_done++;
        ->front_frame_done;
      end
      if (dut.core_in_valid && dut.core_in_ready && dut.core_in.sof) core_frames_started++;
    end

  // Probe wiring
  // The width tests compare the trace probe with the probe layout on every core clock, which
  // covers its width field with widths that are not 0
  bit probe_watch      = 0;
  int probe_clocks     = 0;
  int probe_mismatches = 0;

  always @(posedge dut.core_clk)
    if (probe_watch && dut.core_rst_n) begin
      logic [255:0] expected_probe;
      expected_probe = probe_now();
      probe_clocks++;
      if (dut.trace_probe !== expected_probe) begin
        probe_mismatches++;
        if (probe_mismatches <= 3)
          $display("%t trace probe %064h, expected %064h", $realtime, dut.trace_probe, expected_probe);
      end
    end

  task automatic check_probe_watch();
    probe_watch = 0;
    $display("trace probe checked on %0d core clocks, %0d differ", probe_clocks, probe_mismatches);
    if (probe_mismatches != 0) fail($sformatf("trace probe differs from the probe layout on %0d clocks", probe_mismatches));
    if (probe_clocks == 0) fail("trace probe never checked");
  endtask

  // Profile content
  function automatic int measured_all_ranks();
    int count = 0;
    foreach (last_widths[i]) if (last_widths[i] != 0) count++;
    return count;
  endfunction

  // Format switch
  // The write goes out 20 us after the first column of the given core profile, and its response
  // must come back before that profile's last column. The profile then keeps the format it was
  // started with, and the next one takes the new value.
  task automatic write_format_in_profile(input logic value, input int number);
    `TB_WAIT_EVENT(core_profiles_started > number, core_profile_started);
    #(20 * US);
    host_write(REG_PROFILE_FORMAT, 32'(value));
    if (core_profiles_started != number + 1 || core_profiles_ended > number)
      fail($sformatf("PROFILE_FORMAT write to %0d was not inside core profile %0d", value, number));
    $display("%t PROFILE_FORMAT set to %0d inside core profile %0d", $realtime, value, number);
    expect_version_from(number + 1, value ? DGRAM_VERSION_WIDTHS : DGRAM_VERSION);
  endtask

  task automatic take_through(input int number, input logic [1:0] mode);
    while (profiles_taken <= number && failure == "") take_profiles(1, mode, 3 * MS);
  endtask

  // Every profile the core started has the expected format at the core output, and each one
  // left on the wire
  task automatic check_core_formats();
    drain_profiles(last_mode[1:0], 0.0);
    if (core_formats.size() < profiles_taken)
      fail($sformatf("%0d profiles received, the core started %0d", profiles_taken, core_formats.size()));
    for (int i = 0; i < profiles_taken && i < core_formats.size(); i++)
      if ((core_formats[i] ? DGRAM_VERSION_WIDTHS : DGRAM_VERSION) != expected_version(i))
        fail($sformatf("core profile %0d has prof_format %b, expected version %0d", i, core_formats[i],
                       expected_version(i)));
    $display("formats of %0d core profiles checked", profiles_taken);
  endtask

  // Version 2 from reset, version 1 from profile 1 and version 2 again from profile 3
  task automatic run_format_switch(input logic [1:0] mode);
    probe_watch = 1;
    write_format_in_profile(1'b0, 0);
    write_format_in_profile(1'b1, 2);
    take_through(3, mode);
    check_core_formats();
    check_probe_watch();
  endtask

  task automatic test_format_switch_live();
    start_live();
    send_frames(4 * CASE_FRAMES);
    run_format_switch(MODE_LIVE);
  endtask

  task automatic test_format_switch_replay();
    start_capture(CASE_FRAMES, 1'b1);
    set_mode(MODE_REPLAY, 9'(CASE_FRAMES), 1'b1);
    run_format_switch(MODE_REPLAY);
  endtask

  // The release 1.0 format from the first profile: 16 version 1 datagrams a profile, no width
  // datagrams, positions as the model's
  task automatic test_format_v1();
    logic [31:0] value;
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    host_write(REG_PROFILE_FORMAT, 32'd0);
    host_read(REG_PROFILE_FORMAT, value);
    if (value != 32'd0) fail($sformatf("PROFILE_FORMAT reads %08h after writing 0", value));
    expect_version_from(0, DGRAM_VERSION);
    set_mode(MODE_LIVE, 9'd4, 1'b0);
    send_frames(4 * CASE_FRAMES);
    for (int k = 0; k < CASE_FRAMES; k++) expect_profile(k, MODE_LIVE, 3 * MS);
    expect_no_profile(1 * MS);
    if (phy.datagrams != profiles_taken * COLS / 128 || phy.next_index != 0)
      fail($sformatf("%0d datagrams for %0d version 1 profiles", phy.datagrams, profiles_taken));
    check_payload(0, "dgram_v1_0_0.hex");
    check_live_latency();
    check_core_formats();
  endtask

  // Kernels away from their reset values and back
  // The ten taps are written between two frames at the core, after the front's last output of
  // one and before the next enters, so every frame is processed with one set. The profile of the
  // next frame is the first with the new set. Returns its number.
  task automatic write_kernels(input logic [31:0] taps [10], input bit check_state, output int boundary);
    int          started;
    int          done = front_frames_done;
    logic [31:0] state;
    `TB_WAIT_EVENT(front_frames_done > done, front_frame_done);
    #(2 * US);
    started  = core_frames_started;
    boundary = front_frames_done;
    for (int i = 0; i < 10; i++) begin
      host_write(REG_KERNELS + 16'(i), taps[i]);
      if (check_state) begin
        host_read(REG_CORE_STATE, state);
        if (state != (i < 9 ? 32'h1 : 32'h0))
          fail($sformatf("CORE_STATE reads %08h with %0d of 10 taps back at reset", state, i + 1));
      end
    end
    if (core_frames_started != started) fail("kernel writes overlapped a frame at the core input");
    write_event($sformatf("kernels %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", $signed(taps[0]), $signed(taps[1]),
                          $signed(taps[2]), $signed(taps[3]), $signed(taps[4]), $signed(taps[5]), $signed(taps[6]),
                          $signed(taps[7]), $signed(taps[8]), $signed(taps[9])), boundary);
    $display("%t kernels written before core frame %0d", $realtime, boundary);
  endtask

  // Profile 0 with the reset kernels, profile 1 with sigma 1.4 kernels and every width 0, and
  // profiles 2 and 3 with the reset kernels written back
  task automatic test_kernels_widths_off();
    int          programmed, restored;
    logic [31:0] state;
    start_live();
    probe_watch = 1;
    send_frames(4 * CASE_FRAMES);
    host_read(REG_CORE_STATE, state);
    if (state != 32'h0) fail($sformatf("CORE_STATE reads %08h with the reset kernels", state));
    write_kernels(KERNELS_SIGMA14, 1'b0, programmed);
    host_read(REG_CORE_STATE, state);
    if (state != 32'h1) fail($sformatf("CORE_STATE reads %08h with programmed kernels", state));
    write_kernels(KERNELS_RESET, 1'b1, restored);
    if (programmed != 1 || restored != 2)
      fail($sformatf("kernels changed before core frames %0d and %0d, expected 1 and 2", programmed, restored));
    for (int n = 0; n < 4; n++) begin
      take_profiles(1, MODE_LIVE, 3 * MS);
      $display("profile %0d: %0d widths measured", n, measured_all_ranks());
      if (n == 1 && measured_all_ranks() != 0)
        fail($sformatf("profile 1 has %0d widths with programmed kernels", measured_all_ranks()));
      if (n != 1 && measured_all_ranks() < COLS / 4)
        fail($sformatf("profile %0d has only %0d widths with the reset kernels", n, measured_all_ranks()));
    end
    check_core_formats();
    check_probe_watch();
  endtask

  // Lines of the width cases, each profile exactly as the model's. A slanted line must get a
  // width in at least a quarter of the columns. The saturated case is below saturation left of
  // column 1024 and must get widths in an eighth of the columns there. From four columns right of
  // it every kernel window holds the clipped line, so rank 0 must be found in half of those
  // columns and have no width in any.
  task automatic test_width_lines(input bit saturated);
    int measured, clipped, found;
    start_live();
    probe_watch = 1;
    send_frames(4 * CASE_FRAMES);
    for (int k = 0; k < CASE_FRAMES; k++) begin
      expect_profile(k, MODE_LIVE, 3 * MS);
      measured = 0;
      clipped  = 0;
      found    = 0;
      for (int c = 0; c < COLS; c++) begin
        if (saturated && c >= COLS / 2 + 4 && last_positions[4 * c] != POSITION_EMPTY) found++;
        if (last_widths.size() != 0 && last_widths[4 * c] != 0) begin
          if (!saturated || c < COLS / 2) measured++;
          else if (c >= COLS / 2 + 4) clipped++;
        end
      end
      $display("case frame %0d: rank 0 has a width in %0d columns, %0d of them saturated", k, measured + clipped, clipped);
      if (measured < (saturated ? COLS / 8 : COLS / 4))
        fail($sformatf("case frame %0d: rank 0 has a width in only %0d columns", k, measured));
      if (saturated) begin
        $display("case frame %0d: rank 0 found in %0d saturated columns", k, found);
        if (found < COLS / 4) fail($sformatf("case frame %0d: rank 0 found in only %0d saturated columns", k, found));
        if (clipped != 0) fail($sformatf("case frame %0d: %0d saturated columns have a width", k, clipped));
      end
    end
    check_payload(0, "dgram_0_0.hex");
    check_payload(COLS / 128, "dgram_0_16.hex");
    check_core_formats();
    check_probe_watch();
  endtask

  function automatic bit width_test(input string name);
    return name inside {"tb_top_format_switch_live", "tb_top_format_switch_replay", "tb_top_format_v1",
                        "tb_top_kernels_widths_off", "tb_top_width_slant", "tb_top_width_saturated"};
  endfunction

  `TB_TEST("tb_top_format_switch_live", test_format_switch_live())
  `TB_TEST("tb_top_format_switch_replay", test_format_switch_replay())
  `TB_TEST("tb_top_format_v1", test_format_v1())
  `TB_TEST("tb_top_kernels_widths_off", test_kernels_widths_off())
  `TB_TEST("tb_top_width_slant", test_width_lines(1'b0))
  `TB_TEST("tb_top_width_saturated", test_width_lines(1'b1))
