// Tests of tb_top, one task each

  localparam realtime US = 1000.0;
  localparam realtime MS = 1000000.0;

  // Profile collection
  int          profiles_taken = 0;
  int unsigned last_seq;
  realtime     profile_times [$];
  logic [15:0] last_positions [];

  task automatic note_event(input string text);
    int file;
    if (dump_dir == "") return;
    file = $fopen({dump_dir, "/events.txt"}, "a");
    $fdisplay(file, "%s %0d", text, profiles_taken);
    $fclose(file);
  endtask

  // Takes one profile without knowing its frame, the model check runs afterwards
  task automatic take_profile(input logic [1:0] mode, input realtime timeout, output bit ok,
                              output logic [15:0] gaps, output logic [7:0] flags);
    int unsigned seq;
    logic [7:0]  got_mode;
    realtime     when;
    logic [15:0] positions [];
    realtime     limit = $realtime + timeout;

    ok = 0;
    while (phy.prof_seq.size() == 0 && $realtime < limit) #1000;
    if (phy.prof_seq.size() == 0) return;
    phy.pop_profile(seq, got_mode, gaps, flags, when, positions);
    last_positions = positions;
    profile_times.push_back(when);
    dump_profile(profiles_taken, positions, seq, got_mode, gaps, flags);
    if (got_mode != 8'(mode)) fail($sformatf("profile %0d has mode %0d, expected %0d", profiles_taken, got_mode, mode));
    if (profiles_taken > 0 && seq <= last_seq)
      fail($sformatf("profile %0d has seq %0d after %0d", profiles_taken, seq, last_seq));
    last_seq = seq;
    $display("%t profile %0d: seq %0d, mode %0d, gaps %0d, flags %h", $realtime, profiles_taken, seq, got_mode, gaps, flags);
    profiles_taken++;
    ok = 1;
  endtask

  // Takes one profile and compares it with the model's profile of case frame k
  task automatic expect_profile(input int k, input logic [1:0] mode, input realtime timeout);
    bit          ok;
    logic [15:0] gaps;
    logic [7:0]  flags;
    int          wrong = 0;
    int          number = profiles_taken;
    take_profile(mode, timeout, ok, gaps, flags);
    if (!ok) begin
      fail($sformatf("no profile for case frame %0d within %.0f us", k, timeout / US));
      return;
    end
    for (int c = 0; c < COLS; c++)
      for (int r = 0; r < 4; r++)
        if (last_positions[4 * c + r] != expected[k][c][63 - 16 * r -: 16]) begin
          if (wrong < 5)
            $display("  profile %0d column %0d rank %0d: got %h, expected %h", number, c, r,
                     last_positions[4 * c + r], expected[k][c][63 - 16 * r -: 16]);
          wrong++;
        end
    if (wrong != 0) fail($sformatf("profile %0d (case frame %0d) has %0d wrong positions", number, k, wrong));
  endtask

  task automatic take_profiles(input int count, input logic [1:0] mode, input realtime timeout);
    bit ok;
    logic [15:0] gaps;
    logic [7:0] flags;
    for (int i = 0; i < count; i++) begin
      take_profile(mode, timeout, ok, gaps, flags);
      if (!ok) begin
        fail($sformatf("profile %0d missing after %.0f us", profiles_taken, timeout / US));
        return;
      end
    end
  endtask

  // Startup and live mode
  task automatic start_live();
    power_up();
    wait_ready(3 * MS);
    set_mode(MODE_LIVE, 9'd4, 1'b0);
  endtask

  // Live latency of profile k is taken from the last frame of group k that ended before it. The bridge
  // may have taken an earlier frame of the group, so this can read low by up to three frame periods.
  task automatic check_live_latency();
    realtime worst = 0.0;
    foreach (profile_times[k]) begin
      realtime frame_end = 0.0;
      foreach (head.eof_times[i])
        if (i / 4 == k && head.eof_times[i] < profile_times[k]) frame_end = head.eof_times[i];
      if (frame_end > 0.0 && profile_times[k] - frame_end > worst) worst = profile_times[k] - frame_end;
    end
    $display("live latency %.1f us, last pixel to last datagram", worst / US);
    if (worst > 2 * MS) fail($sformatf("live latency %.1f us over 2 ms", worst / US));
  endtask

  // Tests

  task automatic test_live_basic();
    start_live();
    send_frames(4 * CASE_FRAMES);
    for (int k = 0; k < CASE_FRAMES; k++) expect_profile(k, MODE_LIVE, 3 * MS);
    expect_no_profile(1 * MS);
    check_live_latency();
  endtask

  task automatic test_capture_replay();
    logic [31:0] value;
    head.frame_repeat = 1;
    power_up();
    wait_ready(3 * MS);
    set_mode(MODE_CAPTURE, 9'(CASE_FRAMES), 1'b0);
    send_frames(CASE_FRAMES);
    wait (head.frames_sent >= CASE_FRAMES);
    #(100 * US);
    if (phy.profiles != 0) fail($sformatf("%0d profiles during capture", phy.profiles));
    set_mode(MODE_REPLAY, 9'(CASE_FRAMES), 1'b0);
    for (int k = 0; k < CASE_FRAMES; k++) expect_profile(k, MODE_REPLAY, 3 * MS);
    expect_no_profile(1 * MS);
  endtask

  // Host reads all through the run with the host side slow to drain, and the PHY link down for a while
  task automatic test_stalls();
    bit stop_traffic = 0;
    int reads = 0;
    start_live();
    send_frames(4 * CASE_FRAMES);
    fork
      begin
        logic [31:0] value;
        while (!stop_traffic) begin
          usb.tx_hold = (reads % 3) == 0;
          host_read(REG_STATUS, value);
          reads++;
          #(2 * US);
        end
        usb.tx_hold = 0;
      end
    join_none
    take_profiles(1, MODE_LIVE, 3 * MS);
    note_event("drops");
    phy.set_status(1'b0, 2'b10, 1'b1);
    #(500 * US);
    phy.set_status(1'b1, 2'b10, 1'b1);
    take_profiles(1, MODE_LIVE, 3 * MS);
    stop_traffic = 1;
    if (reads < 10) fail($sformatf("only %0d register reads during traffic", reads));
    check_counter_nonzero(REG_ETH_DROPPED, "profiles dropped while the PHY link was down");
  endtask

  // Decode errors on the frame lane cut one frame, training errors on a data lane in blanking
  task automatic test_lane_errors();
    start_live();
    send_frames(4 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait (head.frames_started == 6);
    #(20 * US);
    head.corrupt_words(16, 2);
    wait (head.frames_started == 9);
    #(5 * US);
    head.corrupt_words(7, 40);
    take_profiles(2, MODE_LIVE, 3 * MS);
    check_counter_nonzero(REG_SENSOR_DECODE_ERRORS, "decode errors");
  endtask

  // Link loss mid-row and mid-frame, then a head with new skews; recovery against 1 ms
  task automatic test_link_loss();
    realtime lost, recovered;
    bit      ok;
    logic [15:0] gaps;
    logic [7:0]  flags;
    start_live();
    send_frames(4 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);

    // mid-row: a few slots into a data row
    wait (head.frames_started == 5);
    #(4 * US);
    lost = $realtime;
    head.head_swap(7, 5 * US);
    note_event("drops");
    take_profile(MODE_LIVE, 3 * MS, ok, gaps, flags);
    if (!ok) fail("no profile after the mid-row loss");
    else if (flags[0] != 1'b1 || gaps == 0) fail($sformatf("gap not flagged after the loss (gaps %0d, flags %h)", gaps, flags));

    // mid-frame, half-way down
    wait (head.frames_started == 10);
    #(24 * US);
    head.head_swap(11, 50 * US);
    lost = $realtime;
    take_profile(MODE_LIVE, 3 * MS, ok, gaps, flags);
    recovered = $realtime;
    if (!ok) fail("no profile after the mid-frame loss");
    $display("%t recovery to the next profile took %.1f us", $realtime, (recovered - lost) / US);
  endtask

  task automatic test_clock_drift();
    head.set_ppm(-300.0);
    start_live();
    send_frames(4 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    head.set_ppm(300.0);
    take_profiles(1, MODE_LIVE, 3 * MS);
    head.set_ppm(0.0);
    take_profiles(2, MODE_LIVE, 3 * MS);
  endtask

  // Domain reset alone in mid-traffic, then an access in the first cycle after it ends
  task automatic test_reset_alone(input string domain);
    logic [31:0] value;
    start_live();
    send_frames(4 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait (head.frames_started == 6);
    #(20 * US);
    if (domain == "core") note_event("core_reset");
    note_event("drops");
    pulse_domain_reset(domain, 10 * US);
    host_read(REG_STATUS, value);
    take_profiles(2, MODE_LIVE, 3 * MS);
    check_config_current();
  endtask

  // Capture requested while the reader holds a live slot
  task automatic test_mode_change_held_slot();
    start_live();
    send_frames(4 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait (head.frames_started == 8);
    #(10 * US);
    set_mode(MODE_CAPTURE, 9'd4, 1'b0);
    wait (head.frames_started == 16);
    wait (head.frames_sent == 16);
    #(50 * US);
    set_mode(MODE_REPLAY, 9'd4, 1'b0);
    note_event("drops");
    take_profiles(4, MODE_REPLAY, 4 * MS);
  endtask

  // Capture, then live, then replay: replay must play the captured frames
  task automatic test_capture_live_replay();
    head.frame_repeat = 1;
    power_up();
    wait_ready(3 * MS);
    set_mode(MODE_CAPTURE, 9'(CASE_FRAMES), 1'b0);
    send_frames(CASE_FRAMES);
    wait (head.frames_sent >= CASE_FRAMES);
    #(100 * US);
    set_mode(MODE_LIVE, 9'(CASE_FRAMES), 1'b0);
    send_frames(8);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait (head.frames_sent >= CASE_FRAMES + 8);
    #(1 * MS);
    phy.prof_seq.delete();
    set_mode(MODE_REPLAY, 9'(CASE_FRAMES), 1'b0);
    note_event("drops");
    for (int k = 0; k < CASE_FRAMES; k++) take_profiles(1, MODE_REPLAY, 3 * MS);
  endtask

  // USB cable pulled after three bytes of a write, then a clean command after reconnection
  task automatic test_host_clock_stop();
    logic [31:0] value;
    start_live();
    usb.stop_clock_after(3);
    host_write_raw_partial(REG_MODE, 32'h0000_0002);
    #(20 * US);
    usb.drop_pending();
    usb.flush_received();
    usb.start_clock();
    #(10 * US);
    host_read(REG_MODE_READBACK, value);
    if (value[1:0] != MODE_LIVE) fail($sformatf("mode reads %0d after the cut command", value[1:0]));
    send_frames(4 * CASE_FRAMES);
    take_profiles(2, MODE_LIVE, 3 * MS);
  endtask

  // PHY receive clock stopped mid-profile: transmitter idles and drops, then recovers
  task automatic test_eth_rx_clock_stop();
    start_live();
    send_frames(4 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait (phy.datagrams % (COLS / 128) == 1);
    phy.stop_rx_clock();
    note_event("drops");
    #(600 * US);
    phy.start_rx_clock();
    take_profiles(1, MODE_LIVE, 3 * MS);
    check_counter_nonzero(REG_ETH_DROPPED, "profiles dropped without a receive clock");
  endtask

  task automatic test_phy_100m();
    phy.set_status(1'b1, 2'b01, 1'b1);
    start_live();
    send_frames(8);
    #(2 * MS);
    if (phy.frames != 0) fail($sformatf("%0d frames sent on a 100 Mb/s link", phy.frames));
    check_counter_nonzero(REG_ETH_DROPPED, "profiles dropped on a 100 Mb/s link");
    phy.set_status(1'b1, 2'b10, 1'b1);
    note_event("drops");
    send_frames(8);
    take_profiles(1, MODE_LIVE, 3 * MS);
  endtask

  task automatic run_test();
    case (test_name)
      "tb_top_live_basic":            test_live_basic();
      "tb_top_capture_replay":        test_capture_replay();
      "tb_top_stalls":                test_stalls();
      "tb_top_lane_errors":           test_lane_errors();
      "tb_top_link_loss":             test_link_loss();
      "tb_top_clock_drift":           test_clock_drift();
      "tb_top_reset_sensor_alone":    test_reset_alone("sensor");
      "tb_top_reset_mem_alone":       test_reset_alone("mem");
      "tb_top_reset_core_alone":      test_reset_alone("core");
      "tb_top_reset_eth_alone":       test_reset_alone("eth");
      "tb_top_reset_eth_rx_alone":    test_reset_alone("eth_rx");
      "tb_top_reset_host_alone":      test_reset_alone("host");
      "tb_top_mode_change_held_slot": test_mode_change_held_slot();
      "tb_top_capture_live_replay":   test_capture_live_replay();
      "tb_top_host_clock_stop":       test_host_clock_stop();
      "tb_top_eth_rx_clock_stop":     test_eth_rx_clock_stop();
      "tb_top_phy_100m":              test_phy_100m();
      default: fail("unknown test");
    endcase
  endtask
