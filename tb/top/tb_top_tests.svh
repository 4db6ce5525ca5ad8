// Tests of tb_top, one task each

  localparam realtime US = 1000.0;
  localparam realtime MS = 1000000.0;

  // Profile collection
  // Live sequence numbers rise, except once after a mem reset, which restarts them. A looping
  // replay repeats them.
  bit          seq_may_restart = 0;
  int          profiles_taken = 0;
  int unsigned last_seq;
  logic [7:0]  last_mode;
  realtime     profile_times [$];
  int          profile_datagrams [$];
  logic [15:0] last_positions [];
  logic [7:0]  last_widths [];
  logic [7:0]  last_version;

  // Profiles already received belong before the event, so they are taken first
  task automatic note_event(input string text);
    while (phy.prof_seq.size() > 0) take_profiles(1, 2'(last_mode), 1 * MS);
    write_event(text, profiles_taken);
  endtask

  task automatic write_event(input string text, input int number);
    int file;
    if (dump_dir == "") return;
    file = $fopen({dump_dir, "/events.txt"}, "a");
    $fdisplay(file, "%s %0d", text, number);
    $fclose(file);
  endtask

  // Expected version by profile number
  // PROFILE_FORMAT resets to version 2. A test that changes it lists the first profile of each
  // new format here, and the event tells the profile check the same.
  int         version_from [$];
  logic [7:0] version_value [$];

  function automatic logic [7:0] expected_version(input int number);
    logic [7:0] version = DGRAM_VERSION_WIDTHS;
    foreach (version_from[i]) if (number >= version_from[i]) version = version_value[i];
    return version;
  endfunction

  task automatic expect_version_from(input int number, input logic [7:0] version);
    version_from.push_back(number);
    version_value.push_back(version);
    write_event($sformatf("format %0d", version), number);
  endtask

  // Takes one profile without knowing its frame, the model check runs afterwards. An empty
  // entry must have width 0 in every version 2 profile.
  task automatic take_profile(input logic [1:0] mode, input realtime timeout, output bit ok,
                              output logic [15:0] gaps, output logic [7:0] flags);
    int unsigned seq;
    logic [7:0]  got_mode, version;
    int          datagram_count, empty_wide;
    realtime     when;
    logic [15:0] positions [];
    logic [7:0]  widths [];
    realtime     limit = $realtime + timeout;

    ok = 0;
    while (phy.prof_seq.size() == 0 && $realtime < limit) #1000;
    if (phy.prof_seq.size() == 0) return;
    phy.pop_profile(seq, got_mode, gaps, flags, when, positions, version, datagram_count, widths);
    last_positions = positions;
    last_widths    = widths;
    last_version   = version;
    profile_times.push_back(when);
    profile_datagrams.push_back(datagram_count);
    dump_profile(profiles_taken, positions, widths, seq, got_mode, gaps, flags, version, datagram_count);
    if (got_mode != 8'(mode)) fail($sformatf("profile %0d has mode %0d, expected %0d", profiles_taken, got_mode, mode));
    if (profiles_taken > 0 && got_mode == MODE_LIVE && last_mode == MODE_LIVE && seq <= last_seq && !seq_may_restart)
      fail($sformatf("profile %0d has seq %0d after %0d", profiles_taken, seq, last_seq));
    if (version != expected_version(profiles_taken))
      fail($sformatf("profile %0d has version %0d, expected %0d", profiles_taken, version, expected_version(profiles_taken)));
    if (datagram_count != COLS / 128 + (version == DGRAM_VERSION_WIDTHS ? COLS / 256 : 0))
      fail($sformatf("profile %0d has %0d datagrams in version %0d", profiles_taken, datagram_count, version));
    empty_wide = 0;
    foreach (widths[i]) if (positions[i] == POSITION_EMPTY && widths[i] != 0) empty_wide++;
    if (empty_wide != 0) fail($sformatf("profile %0d has %0d empty entries with a width", profiles_taken, empty_wide));
    if (seq <= last_seq) seq_may_restart = 0;
    last_seq  = seq;
    last_mode = got_mode;
    $display("%t profile %0d: seq %0d, mode %0d, gaps %0d, flags %h, version %0d, %0d datagrams", $realtime,
             profiles_taken, seq, got_mode, gaps, flags, version, datagram_count);
    profiles_taken++;
    ok = 1;
  endtask

  // Takes one profile and compares it with the model's profile of case frame k, the widths too
  // in version 2
  task automatic expect_profile(input int k, input logic [1:0] mode, input realtime timeout);
    bit          ok;
    logic [15:0] gaps;
    logic [7:0]  flags;
    int          wrong = 0;
    int          wrong_widths = 0;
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
    if (last_widths.size() == 0) return;
    if (!case_has_widths) begin
      fail($sformatf("case %s has no widths_<n>.hex to check profile %0d against", case_dir, number));
      return;
    end
    for (int c = 0; c < COLS; c++)
      for (int r = 0; r < 4; r++)
        if (last_widths[4 * c + r] != expected_widths[k][c][31 - 8 * r -: 8]) begin
          if (wrong_widths < 5)
            $display("  profile %0d column %0d rank %0d: width %h, expected %h", number, c, r,
                     last_widths[4 * c + r], expected_widths[k][c][31 - 8 * r -: 8]);
          wrong_widths++;
        end
    if (wrong_widths != 0) fail($sformatf("profile %0d (case frame %0d) has %0d wrong widths", number, k, wrong_widths));
  endtask

  // A datagram of the run against the model's encoder. The case's dgram files hold the payloads
  // of case frame 0 sent as seq 0 in live mode with no gap or flag.
  task automatic check_payload(input int datagram, input string file);
    logic [7:0] expected_payload [DGRAM_PAYLOAD_BYTES];
    string      path;
    int         handle;
    int         wrong = 0;
    int         first_wrong = -1;
    path   = {case_dir, "/", file};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("no %s to compare datagram %0d with", path, datagram));
      return;
    end
    $fclose(handle);
    $readmemh(path, expected_payload);
    if (phy.kept_payloads.size() < (datagram + 1) * DGRAM_PAYLOAD_BYTES) begin
      fail($sformatf("datagram %0d of the run was not kept", datagram));
      return;
    end
    for (int i = 0; i < DGRAM_PAYLOAD_BYTES; i++)
      if (phy.kept_payloads[datagram * DGRAM_PAYLOAD_BYTES + i] != expected_payload[i]) begin
        if (first_wrong < 0) first_wrong = i;
        wrong++;
      end
    $display("datagram %0d: %0d payload bytes differ from %s", datagram, wrong, file);
    if (wrong != 0)
      fail($sformatf("datagram %0d differs from %s in %0d bytes, the first at offset %0d", datagram, file, wrong,
                     first_wrong));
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
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    set_mode(MODE_LIVE, 9'd4, 1'b0);
  endtask

  // Disturbances are placed from the next frame start, since the first profile arrives
  // a varying number of frames into the run
  task automatic wait_frame_start();
    int started = head.frames_started;
    `TB_WAIT_HEAD(head.frames_started > started);
  endtask

  // Live latency of profile k is taken from the last frame of group k that ended before it. The bridge
  // may have taken an earlier frame of the group, so this can read low by up to three frame periods.
  // Profile k is of one of the head's frames k * frame_repeat to k * frame_repeat + frame_repeat - 1,
  // which all carry case frame k (its content is checked against the model). Measured from the first
  // of them, the figure is an upper bound on the latency, whichever of the copies the design took;
  // measured from the last copy that ended before the profile, it is a lower bound.
  task automatic check_live_latency();
    realtime most = 0.0;
    realtime least = 0.0;
    int      repeat_count = head.frame_repeat;
    foreach (profile_times[k]) begin
      realtime first_end = 0.0;
      realtime last_end = 0.0;
      foreach (head.eof_times[i])
        if (i / repeat_count == k && head.eof_times[i] < profile_times[k]) begin
          if (first_end == 0.0) first_end = head.eof_times[i];
          last_end = head.eof_times[i];
        end
      if (first_end == 0.0) begin
        fail($sformatf("profile %0d left before any frame of its case frame ended", k));
        continue;
      end
      if (profile_times[k] - first_end > most) most = profile_times[k] - first_end;
      if (profile_times[k] - last_end > least) least = profile_times[k] - last_end;
    end
    $display("live latency at most %.1f us and at least %.1f us, last pixel to last datagram",
             most / US, least / US);
    if (most > 2 * MS) fail($sformatf("live latency up to %.1f us, over 2 ms", most / US));
  endtask

  // Tests

  task automatic test_live_basic();
    start_live();
    send_frames(4 * CASE_FRAMES);
    for (int k = 0; k < CASE_FRAMES; k++) expect_profile(k, MODE_LIVE, 3 * MS);
    expect_no_profile(1 * MS);
    check_live_latency();
    check_payload(0, "dgram_0_0.hex");
    check_payload(COLS / 128, "dgram_0_16.hex");
  endtask

  task automatic test_capture_replay();
    logic [31:0] value;
    head.frame_repeat = 1;
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    set_mode(MODE_CAPTURE, 9'(CASE_FRAMES), 1'b0);
    send_frames(CASE_FRAMES);
    `TB_WAIT_HEAD(head.frames_sent >= CASE_FRAMES);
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
          if (reads % 3 == 0)
            fork
              begin
                usb.tx_hold = 1;
                #(3 * US);
                usb.tx_hold = 0;
              end
            join_none
          host_read(REG_STATUS, value);
          reads++;
          #(2 * US);
        end
      end
    join_none
    take_profiles(1, MODE_LIVE, 3 * MS);
    note_event("drops");
    allow_cut_for(500 * US);
    phy.set_status(1'b0, 2'b10, 1'b1);
    #(500 * US);
    phy.set_status(1'b1, 2'b10, 1'b1);
    take_profiles(1, MODE_LIVE, 3 * MS);
    stop_traffic = 1;
    if (reads < 10) fail($sformatf("only %0d register reads during traffic", reads));
    check_counter_nonzero(REG_ETH_DROPPED, "profiles dropped while the PHY link was down");
  endtask

  // Decode errors on the frame lane cut one frame, training errors on a data lane in the blanking rows
  task automatic test_lane_errors();
    int sent;
    start_live();
    send_frames(4 * CASE_FRAMES + 8);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait_frame_start();
    #(20 * US);
    head.corrupt_words(16, 2);
    // training is only checked once the receiver has realigned after the decode error
    do begin
      sent = head.frames_sent;
      `TB_WAIT_HEAD(head.frames_sent > sent);
    end while (!dut.link_up);
    #(5 * US);
    head.corrupt_words(7, 40);
    take_profiles(2, MODE_LIVE, 3 * MS);
    check_counter_nonzero(REG_SENSOR_DECODE_ERRORS, "decode errors");
    check_counter_nonzero(REG_SENSOR_TRAINING_ERRORS, "training errors");
  endtask

  // Time from a link loss to the next frame committed to the ring, against the 1 ms limit
  task automatic check_recovery(input realtime lost, input string where);
    int unsigned committed = dut.mem_stat.frames_committed;
    realtime     limit     = $realtime + 2 * MS;
    while (dut.mem_stat.frames_committed == committed && $realtime < limit) #(1 * US);
    if (dut.mem_stat.frames_committed == committed) fail($sformatf("no frame committed after the %s loss", where));
    else begin
      $display("%t recovery after the %s loss took %.1f us", $realtime, where, ($realtime - lost) / US);
      if ($realtime - lost > 1 * MS) fail($sformatf("recovery after the %s loss took over 1 ms", where));
    end
  endtask

  // Frames committed before the loss are still on their way, so profiles are taken until the
  // first frame that started after the loss, which must carry the gap
  task automatic expect_gap_profile(input int unsigned first_seq, input string where);
    bit          ok;
    logic [15:0] gaps;
    logic [7:0]  flags;
    do begin
      take_profile(MODE_LIVE, 3 * MS, ok, gaps, flags);
      if (!ok) begin
        fail($sformatf("no profile after the %s loss", where));
        return;
      end
    end while (last_seq < first_seq);
    if (flags[0] != 1'b1 || gaps == 0)
      fail($sformatf("gap not flagged after the %s loss (seq %0d, gaps %0d, flags %h)", where, last_seq, gaps, flags));
  endtask

  // Link loss mid-row and mid-frame, then a head with new skews; recovery against 1 ms
  task automatic test_link_loss();
    realtime     lost;
    int unsigned seq_at_loss;
    start_live();
    send_frames(8 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);

    // mid-row, a few slots into a data row
    wait_frame_start();
    #(4 * US);
    lost = $realtime;
    note_event("drops");
    seq_at_loss = dut.bridge.seq;
    fork
      head.head_swap(7, 5 * US);
      check_recovery(lost, "mid-row");
    join
    expect_gap_profile(seq_at_loss, "mid-row");

    // mid-frame, half-way down
    wait_frame_start();
    #((ROWS / 2 * 3 + 1) * US);
    lost = $realtime;
    note_event("drops");
    seq_at_loss = dut.bridge.seq;
    fork
      head.head_swap(11, 50 * US);
      check_recovery(lost, "mid-frame");
    join
    expect_gap_profile(seq_at_loss, "mid-frame");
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

  // Profiles may be cut while the transmitter is disturbed and for one profile time after it
  task automatic allow_cut_for(input realtime duration);
    phy.allow_cut = 1;
    fork
      begin
        #(duration + 200 * US);
        phy.allow_cut = 0;
      end
    join_none
  endtask

  // Domain reset alone in mid-traffic, then an access in the first cycle after it ends.
  // A core reset returns MEM_MODE to idle, so the host sets live mode again.
  task automatic test_reset_alone(input string domain);
    logic [31:0] value;
    start_live();
    send_frames(4 * CASE_FRAMES + 8);
    take_profiles(1, MODE_LIVE, 3 * MS);
    wait_frame_start();
    #(20 * US);
    if (domain == "core") note_event("core_reset");
    note_event("drops");
    allow_cut_for(10 * US);
    if (domain == "mem") seq_may_restart = 1;
    if (domain == "eth") phy.id_may_restart = 1;
    pulse_domain_reset(domain, 10 * US);
    host_read(REG_STATUS, value);
    if (domain == "core") set_mode(MODE_LIVE, 9'd4, 1'b0);
    take_profiles(2, MODE_LIVE, 3 * MS);
    check_config_current();
    if (phy.cut_frames > 1) fail($sformatf("%0d frames cut by one reset", phy.cut_frames));
  endtask

  // Waits until the captured count in MEM_STATE reaches count
  task automatic wait_captured(input int count, input realtime timeout);
    logic [31:0] state;
    realtime     limit = $realtime + timeout;
    do begin
      #(20 * US);
      host_read(REG_STATUS, state);
    end while (int'(state[24:16]) != count && $realtime < limit);
    if (int'(state[24:16]) != count) fail($sformatf("%0d frames captured, expected %0d", state[24:16], count));
  endtask

  // Takes the profiles already on their way, so that the next mode starts with an empty queue
  task automatic drain_profiles(input logic [1:0] mode, input realtime settle);
    #(settle);
    while (phy.prof_seq.size() > 0) take_profiles(1, mode, 1 * MS);
  endtask

  // Takes count replay profiles and checks that their frames were captured back to back
  task automatic expect_consecutive_replay(input int count, input realtime timeout);
    int unsigned first_seq;
    take_profiles(1, MODE_REPLAY, timeout);
    first_seq = last_seq;
    for (int i = 1; i < count; i++) begin
      take_profiles(1, MODE_REPLAY, timeout);
      if (last_seq != first_seq + i) fail($sformatf("replay profile %0d has seq %0d after %0d", i, last_seq, first_seq));
    end
  endtask

  // Capture requested while the reader holds the live slot that the core is receiving
  task automatic test_mode_change_held_slot();
    start_live();
    send_frames(8 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    do @(posedge dut.core_clk);
    while (!(dut.core_in_valid && dut.core_in_ready && dut.core_in.sof));
    set_mode(MODE_CAPTURE, 9'(CASE_FRAMES), 1'b0);
    wait_captured(CASE_FRAMES, 3 * MS);
    drain_profiles(MODE_LIVE, 1 * MS);
    set_mode(MODE_REPLAY, 9'(CASE_FRAMES), 1'b0);
    expect_consecutive_replay(CASE_FRAMES, 3 * MS);
  endtask

  // Capture, then live, then replay: replay must play the captured frames
  task automatic test_capture_live_replay();
    int unsigned live_seq, first_seq;
    head.frame_repeat = 1;
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    set_mode(MODE_CAPTURE, 9'(CASE_FRAMES), 1'b0);
    send_frames(CASE_FRAMES);
    `TB_WAIT_HEAD(head.frames_sent >= CASE_FRAMES);
    #(100 * US);
    set_mode(MODE_LIVE, 9'(CASE_FRAMES), 1'b0);
    send_frames(8);
    take_profiles(1, MODE_LIVE, 3 * MS);
    `TB_WAIT_HEAD(head.frames_sent >= CASE_FRAMES + 8);
    #(1 * MS);
    while (phy.prof_seq.size() > 0) take_profiles(1, MODE_LIVE, 1 * MS);
    live_seq = last_seq;
    set_mode(MODE_REPLAY, 9'(CASE_FRAMES), 1'b0);
    take_profiles(1, MODE_REPLAY, 3 * MS);
    first_seq = last_seq;
    take_profiles(CASE_FRAMES - 1, MODE_REPLAY, 3 * MS);
    if (first_seq >= live_seq || last_seq != first_seq + CASE_FRAMES - 1)
      fail($sformatf("replay gave seq %0d to %0d after live seq %0d", first_seq, last_seq, live_seq));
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
    `TB_WAIT_EVENT(phy.next_index == 1, phy.datagram_taken);
    allow_cut_for(600 * US);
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

  // Ring cases

  // Captures count case frames in order after the link is up
  task automatic start_capture(input int count, input logic keep);
    head.frame_repeat = 1;
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    set_mode_keep(MODE_CAPTURE, 9'(count), 1'b0, keep);
    send_frames(count);
    wait_captured(count, 2 * MS);
  endtask

  // Waits until the core has taken count groups of the frame it is receiving
  task automatic wait_core_groups(input int count);
    int start;
    do @(posedge dut.core_clk);
    while (!(dut.core_in_valid && dut.core_in_ready && dut.core_in.sof));
    start = core_groups;
    `TB_WAIT_EVENT(core_groups >= start + count, core_groups_changed);
  endtask

  // Every frame that entered the core whole must leave as a profile
  task automatic check_every_frame_out(input realtime timeout);
    realtime limit = $realtime + timeout;
    while (phy.profiles < core_frames_checked && $realtime < limit) #(10 * US);
    if (phy.profiles != core_frames_checked)
      fail($sformatf("%0d frames entered the core whole, %0d profiles left", core_frames_checked, phy.profiles));
  endtask

  // Looping replay changed to idle just after a frame's last group: the frame the reader
  // already holds follows with flush, and the core is not left waiting for another
  task automatic test_replay_to_idle();
    start_capture(2, 1'b1);
    set_mode(MODE_REPLAY, 9'd2, 1'b1);
    take_profiles(2, MODE_REPLAY, 3 * MS);
    do @(posedge dut.mem_clk);
    while (!(dut.core_fifo_valid && dut.core_fifo_ready && dut.core_fifo_in.eof));
    host_write(REG_MODE, 32'(MODE_IDLE));
    check_every_frame_out(2 * MS);
    drain_profiles(MODE_REPLAY, 0.0);
    if (!core_last_flush) fail("last frame before idle without flush");
    expect_no_profile(0.5 * MS);
  endtask

  // Core reset a third into a replayed frame: the frame is dropped, replay resumes whole
  task automatic test_core_reset_replay();
    start_capture(3, 1'b1);
    set_mode(MODE_REPLAY, 9'd3, 1'b1);
    take_profiles(2, MODE_REPLAY, 3 * MS);
    wait_core_groups(ROWS * COLS / 12);
    note_event("core_reset");
    allow_cut_for(10 * US);
    pulse_domain_reset("core", 1 * US);
    set_mode(MODE_REPLAY, 9'd3, 1'b1);
    drain_profiles(MODE_REPLAY, 0.0);
    take_profiles(3, MODE_REPLAY, 3 * MS);
    check_counter_nonzero(REG_MEM_DROPPED, "frames aborted toward the core");
  endtask

  // Mem reset one row into the frame after a whole frame of a looping replay: the whole
  // frame's tail is flushed on in_reset and its profile leaves
  task automatic test_mem_reset_after_row();
    start_capture(2, 1'b1);
    set_mode(MODE_REPLAY, 9'd2, 1'b1);
    take_profiles(1, MODE_REPLAY, 3 * MS);
    wait_core_groups(COLS / 4);
    if (core_last_flush) fail("looping replay sent flush");
    seq_may_restart = 1;
    pulse_domain_reset("mem", 1 * US);
    check_every_frame_out(2 * MS);
    drain_profiles(MODE_REPLAY, 0.0);
    expect_no_profile(0.5 * MS);
    wait_config_current();
  endtask

  // Live requested with capture_keep clear while the last capture frame waits for its commit.
  // No blanking rows follow that frame, so the next frame start comes before the commit.
  bit commit_live_seen = 0;

  always @(posedge dut.mem_clk)
    if (dut.bridge.pending_valid && dut.bridge.pending_mode == MODE_CAPTURE && dut.bridge.cfg_q.mode == MODE_LIVE
        && int'(dut.bridge.writer_state) == 4)
      commit_live_seen = 1;

  task automatic test_capture_commit_live();
    power_up();
    wait_ready(1 * MS);
    bring_up_link(1 * MS);
    set_mode_keep(MODE_CAPTURE, 9'd3, 1'b0, 1'b0);
    send_frames(8 * CASE_FRAMES);
    `TB_WAIT_HEAD(head.frames_started >= 3);
    head.blank_rows = 0;
    host_write(REG_MODE, 32'(MODE_LIVE));
    `TB_WAIT_HEAD(head.frames_started >= 4);
    head.blank_rows = BLANK_ROWS;
    take_profiles(2, MODE_LIVE, 3 * MS);
    if (!commit_live_seen) fail("live frame start never met a pending capture commit");
  endtask

  // Looping replay of two, then a capture of three: the capture waits for the reader, its
  // frames are consecutive, and the old capture is discarded. The head keeps sending through
  // the replay, so the writer sees the replay mode at a frame start.
  task automatic test_replay_to_capture();
    int unsigned old_seq;
    start_capture(2, 1'b1);
    set_mode(MODE_REPLAY, 9'd2, 1'b1);
    send_frames(8 * CASE_FRAMES);
    take_profiles(2, MODE_REPLAY, 3 * MS);
    old_seq = last_seq;
    set_mode(MODE_CAPTURE, 9'd3, 1'b0);
    wait_captured(3, 3 * MS);
    drain_profiles(MODE_REPLAY, 1 * MS);
    set_mode(MODE_REPLAY, 9'd3, 1'b0);
    expect_consecutive_replay(3, 3 * MS);
    if (last_seq < old_seq + 3) fail($sformatf("replay ends at seq %0d, the old capture ended at %0d", last_seq, old_seq));
  endtask

  // Link loss in each of the four live frame positions. The first whole frame after the link
  // returns must be stored within 1 ms.
  task automatic test_live_recovery();
    realtime     lost;
    int unsigned seq_at_loss;
    start_live();
    send_frames(16 * CASE_FRAMES);
    take_profiles(1, MODE_LIVE, 3 * MS);
    for (int position = 0; position < 4; position++) begin
      do begin
        wait_frame_start();
        #((ROWS / 2 * 3 + 1) * US);
      end while (dut.bridge.live_phase != 2'((position + 1) % 4));
      lost = $realtime;
      note_event("drops");
      seq_at_loss = dut.bridge.seq;
      fork
        head.head_swap(20 + position, 5 * US);
        check_recovery(lost, $sformatf("position %0d", position));
      join
      expect_gap_profile(seq_at_loss, $sformatf("position %0d", position));
    end
  endtask

  // Test selection
  // Each test runs from its own initial block. Verilator inlines every task into its caller,
  // and one process that calls all tests becomes a single C++ function that takes minutes to compile.
  bit test_started = 0;

  function automatic bit known_test(input string name);
    case (name)
      "tb_top_live_basic",
      "tb_top_capture_replay",
      "tb_top_stalls",
      "tb_top_lane_errors",
      "tb_top_link_loss",
      "tb_top_clock_drift",
      "tb_top_reset_sensor_alone",
      "tb_top_reset_mem_alone",
      "tb_top_reset_core_alone",
      "tb_top_reset_eth_alone",
      "tb_top_reset_eth_rx_alone",
      "tb_top_reset_host_alone",
      "tb_top_mode_change_held_slot",
      "tb_top_capture_live_replay",
      "tb_top_host_clock_stop",
      "tb_top_eth_rx_clock_stop",
      "tb_top_phy_100m",
      "tb_top_replay_to_idle",
      "tb_top_core_reset",
      "tb_top_mem_reset_after_row",
      "tb_top_capture_commit_live",
      "tb_top_replay_to_capture",
      "tb_top_live_recovery",
      "tb_top_registers", "tb_top_registers_domains", "tb_top_registers_count_upper_bits",
      "tb_top_trace_event", "tb_top_trace_short_pre", "tb_top_trace_rearm",
      "tb_top_trace_rearm_triggered", "tb_top_trace_rearm_done", "tb_top_trace_core_reset",
      "tb_top_trace_settings_in_capture": return 1;
      "tb_top_first_cycle_sensor", "tb_top_first_cycle_mem", "tb_top_first_cycle_core",
      "tb_top_first_cycle_eth", "tb_top_first_cycle_eth_rx", "tb_top_first_cycle_host": return 1;
      "tb_top_decide_cfg_race_live", "tb_top_decide_cfg_race_capture", "tb_top_ring_relocation", "tb_top_live_wait",
      "tb_top_sensor_fifo_overflow", "tb_top_sensor_state_clock_loss", "tb_top_mem_reset_eth_rx",
      "tb_top_gaps_link_losses", "tb_top_replay_capture_idle_head": return 1;
      "tb_top_link_edge_column": return 1;
      "tb_top_live_reenter": return 1;
      default: return full_test(name) || width_test(name);
    endcase
  endfunction

`define TB_TEST(name, call) \
  initial begin \
    wait (test_started); \
    if (test_name == name) begin \
      call; \
      finish_test(); \
    end \
  end

  `TB_TEST("tb_top_live_basic", test_live_basic())
  `TB_TEST("tb_top_capture_replay", test_capture_replay())
  `TB_TEST("tb_top_stalls", test_stalls())
  `TB_TEST("tb_top_lane_errors", test_lane_errors())
  `TB_TEST("tb_top_link_loss", test_link_loss())
  `TB_TEST("tb_top_clock_drift", test_clock_drift())
  `TB_TEST("tb_top_reset_sensor_alone", test_reset_alone("sensor"))
  `TB_TEST("tb_top_reset_mem_alone", test_reset_alone("mem"))
  `TB_TEST("tb_top_reset_core_alone", test_reset_alone("core"))
  `TB_TEST("tb_top_reset_eth_alone", test_reset_alone("eth"))
  `TB_TEST("tb_top_reset_eth_rx_alone", test_reset_alone("eth_rx"))
  `TB_TEST("tb_top_reset_host_alone", test_reset_alone("host"))
  `TB_TEST("tb_top_mode_change_held_slot", test_mode_change_held_slot())
  `TB_TEST("tb_top_capture_live_replay", test_capture_live_replay())
  `TB_TEST("tb_top_host_clock_stop", test_host_clock_stop())
  `TB_TEST("tb_top_eth_rx_clock_stop", test_eth_rx_clock_stop())
  `TB_TEST("tb_top_phy_100m", test_phy_100m())
  `TB_TEST("tb_top_replay_to_idle", test_replay_to_idle())
  `TB_TEST("tb_top_core_reset", test_core_reset_replay())
  `TB_TEST("tb_top_mem_reset_after_row", test_mem_reset_after_row())
  `TB_TEST("tb_top_capture_commit_live", test_capture_commit_live())
  `TB_TEST("tb_top_replay_to_capture", test_replay_to_capture())
  `TB_TEST("tb_top_live_recovery", test_live_recovery())
  `TB_TEST("tb_top_registers", test_registers())
  `TB_TEST("tb_top_registers_domains", test_registers_domains())
  `TB_TEST("tb_top_registers_count_upper_bits", test_registers_count_upper_bits())
  `TB_TEST("tb_top_trace_event", test_trace_event())
  `TB_TEST("tb_top_trace_short_pre", test_trace_short_pre())
  `TB_TEST("tb_top_trace_rearm", test_trace_rearm())
  `TB_TEST("tb_top_trace_rearm_triggered", test_trace_rearm_triggered())
  `TB_TEST("tb_top_trace_rearm_done", test_trace_rearm_done())
  `TB_TEST("tb_top_trace_settings_in_capture", test_trace_settings_in_capture())
  `TB_TEST("tb_top_trace_core_reset", test_trace_core_reset())

  `include "tb_top_first_cycle.svh"
